#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_sites.py - spare cluster sites covering every row site
# ----------------------------------------------------------------------------

import argparse
import math
import sys

import numpy as np

# Cells of a cluster as in release 1.2's plan: (role, master, tie level of
# each input).  Row A holds the flop, the mux and the xor; row B the rest.
CLUSTER = [
    ("sdff",  "sg13g2_sdfrbpq_1", {"D": "lo", "SCD": "lo", "SCE": "lo", "CLK": "lo", "RESET_B": "hi"}),
    ("mux2",  "sg13g2_mux2_1",    {"A0": "lo", "A1": "lo", "S": "lo"}),
    ("xor2",  "sg13g2_xor2_1",    {"A": "hi", "B": "hi"}),
    ("a21oi", "sg13g2_a21oi_1",   {"A1": "lo", "A2": "lo", "B1": "lo"}),
    ("o21ai", "sg13g2_o21ai_1",   {"A1": "hi", "A2": "hi", "B1": "hi"}),
    ("buf",   "sg13g2_buf_2",     {"A": "lo"}),
    ("nand2", "sg13g2_nand2_1",   {"A": "hi", "B": "hi"}),
    ("nor2",  "sg13g2_nor2_1",    {"A": "lo", "B": "lo"}),
    ("inv0",  "sg13g2_inv_1",     {"A": "lo"}),
    ("inv1",  "sg13g2_inv_1",     {"A": "lo"}),
]
BAND_EXTRA = [("and2", "sg13g2_and2_1", {"A": "lo", "B": "lo"})]
ROW_A = ("sdff", "mux2", "xor2")
TIE_MASTER = {"lo": "sg13g2_tielo", "hi": "sg13g2_tiehi"}
MAX_FANOUT = 8
DOMAINS = ("always_on", "switched")

# A cluster snaps up to 40 um farther from its lattice point to find sites
# that placed cells leave empty, and the greedy fill takes the least crowded
# origin within 5% of the largest gain, so that legalization moves few cells
CROWD_COST = 40000
GAIN_SHARE = 0.95


def spares_of(domain):
    return CLUSTER + (BAND_EXTRA if domain == "always_on" else [])


def tie_groups(domain):
    loads = {"lo": [], "hi": []}
    for role, _, pins in spares_of(domain):
        for pin, level in pins.items():
            loads[level].append((role, pin))
    groups = []
    for level in ("lo", "hi"):
        count = math.ceil(len(loads[level]) / MAX_FANOUT)
        for index in range(count):
            groups.append((f"tie{level}{index}", level, loads[level][index::count]))
    return groups


def cells_of(domain):
    cells = [(role, master) for role, master, _ in spares_of(domain)]
    cells += [(role, TIE_MASTER[level]) for role, level, _ in tie_groups(domain)]
    return cells


def read_input(path):
    rows, blocked, cells, widths = [], [], [], {}
    site = height = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "row":
            rows.append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4], fields[5]))
        elif fields[0] == "blocked":
            blocked.append(tuple(int(value) for value in fields[1:5]))
        elif fields[0] == "cell":
            cells.append(tuple(int(value) for value in fields[1:5]))
        elif fields[0] == "master":
            widths[fields[1]] = int(fields[2])
        elif fields[0] == "site":
            site, height = int(fields[1]), int(fields[2])
    return rows, blocked, cells, widths, site, height


# ============================================================================
# Rows of one domain as a grid of sites
# ============================================================================

def runs_of(grid, width):
    """Sites from which width sites of a row are all set."""
    ok = np.zeros(grid.shape, dtype=bool)
    if grid.shape[1] >= width:
        sums = np.concatenate([np.zeros((grid.shape[0], 1), dtype=np.int32),
                               np.cumsum(grid, axis=1, dtype=np.int32)], axis=1)
        ok[:, :grid.shape[1] - width + 1] = (sums[:, width:] - sums[:, :-width]) == width
    return ok


class Domain:
    """Sites of one domain's rows.  Every site origin is a point to reach,
    and a cluster may stand where its two rows are free."""

    def __init__(self, name, rows, blocked, cells, site, height, shape, limit):
        self.name = name
        self.site = site
        self.height = height
        self.limit = limit
        self.x0 = min(x0 for _, x0, _, _, _ in rows)
        self.y0 = min(y for y, _, _, _, _ in rows)
        top = max(y for y, _, _, _, _ in rows)
        right = max(x1 for _, _, x1, _, _ in rows)
        self.row_count = (top - self.y0) // height + 1
        self.site_count = (right - self.x0) // site
        self.ys = self.y0 + height * np.arange(self.row_count, dtype=np.int64)
        self.xs = self.x0 + site * np.arange(self.site_count, dtype=np.int64)

        self.points = np.zeros((self.row_count, self.site_count), dtype=bool)
        self.orient = {}
        for y, x0, x1, _, orient in rows:
            row = (y - self.y0) // height
            self.points[row, (x0 - self.x0) // site:(x1 - self.x0) // site] = True
            self.orient[row] = orient

        self.free = self.points.copy()
        for x0, y0, x1, y1 in blocked:
            first = max(0, (y0 - self.y0) // height)
            last = min(self.row_count, -(-(y1 - self.y0) // height))
            start = max(0, (x0 - self.x0) // site)
            end = min(self.site_count, -(-(x1 - self.x0) // site))
            if first < last and start < end:
                self.free[first:last, start:end] = False

        # Rows A and B in sites, and the origin of the last cell of each
        self.width_a, self.width_b, last_a, last_b = shape

        # Crowding at each origin: the share of the sites round a cluster
        # (one row and 10 um on every side) that placed cells take
        used = np.zeros(self.points.shape, dtype=np.float64)
        for x0, y0, x1, y1 in cells:
            row = int(round((y0 - self.y0) / height))
            if 0 <= row < self.row_count:
                used[row, max(0, (x0 - self.x0) // site):max(0, (x1 - self.x0) // site)] += 1.0
        pad = 10000 // site
        rows_around, sites_around = 4, self.width_a + 2 * pad
        sums = np.zeros((self.row_count + 1, self.site_count + 1))
        sums[1:, 1:] = np.cumsum(np.cumsum(used, axis=0), axis=1)
        first = np.clip(np.arange(self.row_count) - 1, 0, self.row_count)
        last = np.clip(np.arange(self.row_count) + rows_around - 1, 0, self.row_count)
        left = np.clip(np.arange(self.site_count) - pad, 0, self.site_count)
        right = np.clip(np.arange(self.site_count) + sites_around - pad, 0, self.site_count)
        self.crowd = ((sums[last][:, right] - sums[last][:, left] - sums[first][:, right] + sums[first][:, left])
                      / (rows_around * sites_around))

        # Reach of a cluster by row: relative rows and the first and last
        # reached site relative to the cluster's origin.  The farthest cell
        # origin of row A or row B decides.
        span = limit // height + 2
        relative, lefts, rights = [], [], []
        for drow in range(-span, span + 2):
            dy_a, dy_b = abs(drow) * height, abs(drow - 1) * height
            if dy_a > limit or dy_b > limit:
                continue
            left = max(last_a * site - (limit - dy_a), last_b * site - (limit - dy_b))
            right = min(limit - dy_a, limit - dy_b)
            left = -((-left) // site)
            right = right // site
            if left <= right:
                relative.append(drow)
                lefts.append(left)
                rights.append(right)
        self.relative = np.array(relative)
        self.lefts = np.array(lefts)
        self.rights = np.array(rights)

    def legal(self, taken, first, last):
        """Origins of rows first to last where rows A and B are free and untaken."""
        first, last = max(0, first), min(self.row_count - 2, last)
        open_sites = self.free[first:last + 2] & ~taken[first:last + 2]
        return first, runs_of(open_sites[:-1], self.width_a) & runs_of(open_sites[1:], self.width_b)

    def spans(self, row, column):
        rows = row + self.relative
        left = np.maximum(column + self.lefts, 0)
        right = np.minimum(column + self.rights, self.site_count - 1)
        keep = (rows >= 0) & (rows < self.row_count) & (left <= right)
        return rows[keep], left[keep], right[keep]

    def points_near(self, y, x, radius):
        """Whether any point lies within radius (Manhattan) of (x, y)."""
        first = max(0, -(-(y - radius - self.y0) // self.height))
        last = min(self.row_count - 1, (y + radius - self.y0) // self.height)
        for row in range(first, last + 1):
            room = radius - abs(int(self.ys[row]) - y)
            left = max(0, -(-(x - room - self.x0) // self.site))
            right = min(self.site_count - 1, (x + room - self.x0) // self.site)
            if left <= right and self.points[row, left:right + 1].any():
                return True
        return False


# ============================================================================
# Plan of one domain
# ============================================================================

class Plan:
    def __init__(self, domain):
        self.domain = domain
        self.count = np.zeros(domain.points.shape, dtype=np.int32)
        self.taken = np.zeros(domain.points.shape, dtype=bool)
        first, self.available = domain.legal(self.taken, 0, domain.row_count - 2)
        self.available = np.concatenate([self.available, np.zeros((1, domain.site_count), dtype=bool)])
        self.clusters = []

    def mark(self, row, column, value):
        d = self.domain
        self.taken[row, column:column + d.width_a] = value
        self.taken[row + 1, column:column + d.width_b] = value
        first, ok = d.legal(self.taken, row - 1, row + 1)
        self.available[first:first + len(ok)] = ok

    def add(self, row, column):
        for r, left, right in zip(*self.domain.spans(row, column)):
            self.count[r, left:right + 1] += 1
        self.mark(row, column, True)
        self.clusters.append((row, column))

    def remove(self, index):
        row, column = self.clusters.pop(index)
        for r, left, right in zip(*self.domain.spans(row, column)):
            self.count[r, left:right + 1] -= 1
        self.mark(row, column, False)

    def uncovered(self):
        return self.domain.points & (self.count == 0)

    def lattice(self, radius, offset_x, offset_y):
        """Clusters at the centres of the squares (half diagonal radius)
        that tile the plane, each on the nearest origin that is free."""
        d = self.domain
        x_max = d.x0 + d.site_count * d.site
        y_max = d.y0 + d.row_count * d.height
        centres = []
        for a in range((d.x0 - radius - offset_x) // radius - 1, (x_max + radius - offset_x) // radius + 2):
            for b in range((d.y0 - radius - offset_y) // radius - 1, (y_max + radius - offset_y) // radius + 2):
                if (a - b) % 2 == 0:
                    centres.append((offset_y + b * radius, offset_x + a * radius))
        self.snap(centres, radius)

    def line(self, radius):
        """Clusters on the middle row of the domain, as far apart as the
        reach to its first and last rows allows."""
        d = self.domain
        middle = d.y0 + (d.row_count * d.height) // 2
        step = 2 * (radius - (d.row_count * d.height) // 2)
        if step <= 0:
            return False
        x_max = d.x0 + d.site_count * d.site
        self.snap([(middle, x) for x in range(d.x0 + step // 2, x_max + step // 2, step)], radius)
        return True

    def snap(self, centres, radius):
        d = self.domain
        half_x, half_y = (d.width_a * d.site) // 2, d.height // 2
        rows_around = radius // d.height + 1
        sites_around = radius // d.site + 1
        for y, x in sorted(centres):
            if not d.points_near(y, x, radius):
                continue
            row = (y - half_y - d.y0) // d.height
            column = (x - half_x - d.x0) // d.site
            r0, r1 = max(0, row - rows_around), min(d.row_count - 1, row + rows_around)
            c0, c1 = max(0, column - sites_around), min(d.site_count - 1, column + sites_around)
            if r0 > r1 or c0 > c1:
                continue
            rows, columns = np.nonzero(self.available[r0:r1 + 1, c0:c1 + 1])
            if len(rows) == 0:
                continue
            cost = (np.abs(rows + r0 - row) * d.height + np.abs(columns + c0 - column) * d.site
                    + CROWD_COST * d.crowd[rows + r0, columns + c0])
            best = int(np.argmin(cost))
            self.add(int(rows[best] + r0), int(columns[best] + c0))

    def fill(self):
        """Greedy fill: the first point left uncovered gets the cluster that
        reaches it and the most other uncovered points."""
        d = self.domain
        while True:
            open_points = self.uncovered()
            if not open_points.any():
                return 0
            rows, columns = np.nonzero(open_points)
            row, column = int(rows[0]), int(columns[0])
            sums = np.concatenate([np.zeros((d.row_count, 1), dtype=np.int32),
                                   np.cumsum(open_points, axis=1, dtype=np.int32)], axis=1)
            choices = []
            for index, drow in enumerate(d.relative):
                origin_row = row - drow
                if origin_row < 0 or origin_row >= d.row_count - 1:
                    continue
                # Origins from which the point lies in the reached span
                low, high = max(0, column - d.rights[index]), min(d.site_count - 1, column - d.lefts[index])
                if low > high:
                    continue
                origins = np.arange(low, high + 1)
                origins = origins[self.available[origin_row, low:high + 1]]
                if len(origins) == 0:
                    continue
                span_rows = origin_row + d.relative
                inside = (span_rows >= 0) & (span_rows < d.row_count)
                span_rows = span_rows[inside]
                left = np.clip(origins[None, :] + d.lefts[inside, None], 0, d.site_count)
                right = np.clip(origins[None, :] + d.rights[inside, None] + 1, 0, d.site_count)
                gain = np.maximum(sums[span_rows[:, None], right] - sums[span_rows[:, None], left], 0).sum(axis=0)
                choices.append((np.full(len(origins), origin_row), origins, gain))
            if not choices:
                return 1

            # Of the origins within a few percent of the largest gain, the
            # least crowded
            origin_rows, origins, gains = (np.concatenate(part) for part in zip(*choices))
            good = np.flatnonzero(gains >= GAIN_SHARE * gains.max())
            crowd = d.crowd[origin_rows[good], origins[good]]
            pick = good[np.lexsort((-gains[good], crowd))[0]]
            self.add(int(origin_rows[pick]), int(origins[pick]))

    def prune(self):
        """Drop clusters whose every point another cluster reaches, the most
        crowded first."""
        d = self.domain
        while True:
            redundant = []
            for index, (row, column) in enumerate(self.clusters):
                alone = False
                for r, left, right in zip(*d.spans(row, column)):
                    if (d.points[r, left:right + 1] & (self.count[r, left:right + 1] == 1)).any():
                        alone = True
                        break
                if not alone:
                    redundant.append((-d.crowd[row, column], index))
            if not redundant:
                return
            self.remove(min(redundant)[1])


def plan_domain(domain, scales, offsets):
    """Lattice plans at a few scales and offsets and one of the greedy fill
    alone, each pruned; the one with the fewest clusters is kept."""
    best = None
    half_x = (domain.width_a * domain.site) // 2
    trials = [(None, None), (1.0, None)] + [(scale, offset) for scale in scales for offset in offsets]
    for scale, offset in trials:
        plan = Plan(domain)
        if scale is None:
            label = "greedy fill"
        elif offset is None:
            if not plan.line(int(domain.limit - half_x - domain.height // 2)):
                continue
            label = "middle row"
        else:
            radius = int((domain.limit - half_x - domain.height // 2) * scale)
            plan.lattice(radius, domain.x0 + int(offset[0] * radius), domain.y0 + int(offset[1] * radius))
            label = f"lattice at scale {scale:g}, offset ({offset[0]:g}, {offset[1]:g})"
        placed = len(plan.clusters)
        failed = plan.fill()
        filled = len(plan.clusters)
        plan.prune()
        print(f"{domain.name}: {label}: {placed} placed, {filled} after the fill, {len(plan.clusters)} after pruning"
              + (", sites left unreached" if failed else ""))
        if not failed and (best is None or len(plan.clusters) < len(best[0].clusters)):
            best = (plan, label)
    return best


# ============================================================================
# Table
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Sites of spare cell clusters that reach every site of the rows.")
    parser.add_argument("--input", required=True, help="rows, fixed cells and master widths from the layout")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--margin", type=float, default=3.0, help="um kept under the reach")
    parser.add_argument("--prefix", default="lp_spare_")
    parser.add_argument("--switched-prefix", default="u_canceller/")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows, blocked, cells, widths, site, height = read_input(args.input)
    limit = int(round((args.reach - args.margin) * args.units))

    plans = {}
    for name in DOMAINS:
        members = cells_of(name)
        row_a = [widths[m] for r, m in members if r in ROW_A]
        row_b = [widths[m] for r, m in members if r not in ROW_A]
        shape = (-(-sum(row_a) // site), -(-sum(row_b) // site),
                 (sum(row_a) - row_a[-1]) // site, (sum(row_b) - row_b[-1]) // site)
        domain = Domain(name, [row for row in rows if row[3] == name], blocked, cells, site, height, shape, limit)
        print(f"{name}: {int(domain.points.sum())} sites to reach")
        best = plan_domain(domain, scales=(1.0, 0.92),
                           offsets=((0, 0), (0.5, 0), (1, 0), (0, 0.5), (0.5, 0.5), (1, 0.5)))
        if best is None:
            print(f"{name}: no plan reaches every site within {args.reach - args.margin:g} um")
            return 1
        plans[name] = best
        print(f"{name}: {len(best[0].clusters)} clusters, {best[1]}")

    lines = []
    counts = {name: 0 for name in DOMAINS}
    area = 0
    for name in DOMAINS:
        plan, _ = plans[name]
        domain = plan.domain
        for row, column in sorted(plan.clusters):
            code = ("b" if name == "always_on" else "s") + f"{counts[name]:02d}"
            counts[name] += 1
            prefix = (args.switched_prefix if name == "switched" else "") + f"{args.prefix}{code}_"
            ties = {}
            for tie, level, loads in tie_groups(name):
                for role, pin in loads:
                    ties.setdefault(role, []).append(f"{pin}={tie}")
            x = int(domain.xs[column])
            next_x = {row: x, row + 1: x}
            for role, master in cells_of(name):
                cell_row = row if role in ROW_A else row + 1
                lines.append("\t".join([code, name, prefix + role, master, f"{next_x[cell_row] / args.units:.2f}",
                                        f"{domain.ys[cell_row] / args.units:.2f}", domain.orient[cell_row],
                                        ",".join(ties.get(role, [])) or "-"]))
                next_x[cell_row] += widths[master]
                area += widths[master] * height
    area /= args.units ** 2

    header = [
        "# spares.tsv - sites of the spare cell clusters of release 2.0",
        "# Generated by respin/lp/spare_sites.py from the rows of the placed design; not edited by hand",
        f"# with: --reach {args.reach:g} --margin {args.margin:g}",
        f"# clusters: {counts['always_on']} always-on ({plans['always_on'][1]}),"
        f" {counts['switched']} switched ({plans['switched'][1]})",
        f"# spare area: {area:.1f} um2",
        "# cluster\tdomain\tinstance\tmaster\tx_um\ty_um\torient\tties",
    ]
    with open(args.output, "w") as stream:
        stream.write("\n".join(header + lines) + "\n")
    print(f"clusters: {counts['always_on']} always-on, {counts['switched']} switched, spare area {area:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
