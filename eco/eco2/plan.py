#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plan.py - sites of the spare cell clusters
# ----------------------------------------------------------------------------

# Runs in OpenROAD's Python: openroad -python -exit plan.py -- ARGS

import argparse
import hashlib
import math
import sys

import numpy as np
import odb
from openroad import Design, Tech

# The cluster: each entry is (role, master, tie level of its inputs).  The
# flop's clock and scan enable are tied low and its reset high, so that it
# is held inactive; every other input takes its gate's level.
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

# A band cluster also holds the clamp cell of the power intent, for a new
# output of the canceller
BAND_EXTRA = [
    ("and2",  "sg13g2_and2_1",    {"A": "lo", "B": "lo"}),
]
TIE_MASTER = {"lo": "sg13g2_tielo", "hi": "sg13g2_tiehi"}
TIE_PIN = {"lo": "L_LO", "hi": "L_HI"}
MAX_FANOUT = 8           # Liberty's default_max_fanout of the kit's cells
FILL_PREFIX = "sg13g2_fill_"


def spares_of(domain):
    return CLUSTER + (BAND_EXTRA if domain == "always_on" else [])


def tie_groups(domain):
    """Tie cells of a cluster: (role, level, [(spare role, pin)...]) with at most MAX_FANOUT loads each."""
    loads = {"lo": [], "hi": []}
    for role, _, pins in spares_of(domain):
        for pin, level in pins.items():
            loads[level].append((role, pin))
    groups = []
    for level in ("lo", "hi"):
        count = math.ceil(len(loads[level]) / MAX_FANOUT)
        for index in range(count):
            share = loads[level][index::count]
            groups.append((f"tie{level}{index}", level, share))
    return groups


def cells_of_cluster(domain):
    """Every cell of one cluster: (role, master), spares first, then ties."""
    cells = [(role, master) for role, master, _ in spares_of(domain)]
    cells += [(role, TIE_MASTER[level]) for role, level, _ in tie_groups(domain)]
    return cells


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ============================================================================
# Free sites
# ============================================================================

def signal_shapes(block):
    """Every wire and via shape of the signal nets, with the layers it takes."""
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        items = odb.dbWirePathItr()
        items.begin(wire)
        while items.getNextPath(path):
            while items.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    if via is not None:
                        yield box, ("via", via.getBottomLayer().getName(), via.getTopLayer().getName())
                else:
                    yield box, ("wire", box.getTechLayer().getName())


def blocked_boxes(block, spacing):
    """Boxes of Metal1 wires and Via1 cuts of signal nets, grown by one spacing."""
    return [(box.xMin() - spacing, box.yMin() - spacing, box.xMax() + spacing, box.yMax() + spacing)
            for box, layers in signal_shapes(block) if layers[1] == "Metal1"]


def metal2_index(block, grow, bucket):
    """Metal2 wires and via pads of signal nets, grown by half a via pad and one spacing, by bucket."""
    index = {}
    for box, layers in signal_shapes(block):
        if "Metal2" not in layers:
            continue
        grown = (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
        for bx in range(grown[0] // bucket, grown[2] // bucket + 1):
            for by in range(grown[1] // bucket, grown[3] // bucket + 1):
                index.setdefault((bx, by), []).append(grown)
    return index


def signal_pins(master, inputs_only):
    """Metal1 boxes of the pins that the ties reach: every input, and a tie cell's output."""
    pins = {}
    for term in master.getMTerms():
        if term.getSigType() != "SIGNAL":
            continue
        if inputs_only and term.getIoType() != "INPUT":
            continue
        boxes = []
        for pin in term.getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal1":
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[term.getName()] = boxes
    return pins


def free_segments(block, spacing):
    """Runs of fill per row with the blocked sites taken off: list of dicts."""
    site_width = None
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith(FILL_PREFIX):
            continue
        x, y = inst.getLocation()
        region = inst.getRegion()
        rows.setdefault(y, []).append((x, x + master.getWidth(), region.getName() if region else "",
                                       inst.getOrient()))
    for row in block.getRows():
        site_width = row.getSite().getWidth()
        break
    height = next(iter(block.getRows())).getSite().getHeight()

    # Merge touching fill cells of one region into runs
    runs = []
    for y, cells in rows.items():
        cells.sort()
        start, end, region, orient = cells[0]
        for x0, x1, reg, ori in cells[1:]:
            if x0 == end and reg == region:
                end = x1
            else:
                runs.append([y, start, end, region, orient])
                start, end, region, orient = x0, x1, reg, ori
        runs.append([y, start, end, region, orient])

    # Blocked intervals by row
    blocked = {}
    for x0, y0, x1, y1 in blocked_boxes(block, spacing):
        first = (y0 // height) * height
        for y in range(first, y1, height):
            if y0 < y + height and y < y1:
                blocked.setdefault(y, []).append((x0, x1))
    segments = []
    for y, start, end, region, orient in runs:
        cuts = sorted(iv for iv in blocked.get(y, []) if iv[0] < end and start < iv[1])
        position = start
        for x0, x1 in cuts:
            # Sites that a blocked box touches are not free
            stop = max(start, (x0 // site_width) * site_width)
            if stop > position:
                segments.append({"y": y, "x0": position, "x1": stop, "region": region, "orient": orient})
            position = max(position, -(-x1 // site_width) * site_width)
        if end > position:
            segments.append({"y": y, "x0": position, "x1": end, "region": region, "orient": orient})
    return segments, site_width, height


# ============================================================================
# Clusters
# ============================================================================

class Access:
    """Whether every pin that a tie reaches has a Via1 site clear of other nets' Metal2."""

    def __init__(self, index, bucket, pins, height, inset, tracks):
        self.index, self.bucket, self.pins, self.height = index, bucket, pins, height
        self.inset, self.tracks = inset, tracks
        self.memo = {}

    def clear(self, x, y):
        boxes = self.index.get((x // self.bucket, y // self.bucket), [])
        return not any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in boxes)

    def pin_free(self, x0, y0, x1, y1):
        # A Via1 needs its cut and enclosure inside the pin shape: its centre
        # lies on a Metal2 track or at the shape's centre
        x0, y0, x1, y1 = x0 + self.inset, y0 + self.inset, x1 - self.inset, y1 - self.inset
        if x1 < x0 or y1 < y0:
            return False
        first = np.searchsorted(self.tracks, x0)
        last = np.searchsorted(self.tracks, x1, side="right")
        xs = [int(t) for t in self.tracks[first:last]] + [(x0 + x1) // 2]
        ys = list(range(y0, y1 + 1, 20)) + [(y0 + y1) // 2]
        return any(self.clear(x, y) for x in xs for y in ys)

    def __call__(self, role, x, y, orient):
        key = (role, x, y, orient)
        if key not in self.memo:
            ok = True
            for boxes in self.pins[role].values():
                placed = []
                for bx0, by0, bx1, by1 in boxes:
                    if orient == "MX":
                        by0, by1 = self.height - by1, self.height - by0
                    placed.append((x + bx0, y + by0, x + bx1, y + by1))
                if not any(self.pin_free(*box) for box in placed):
                    ok = False
                    break
            self.memo[key] = ok
        return self.memo[key]


def pack(anchor, segments, near, widths, free, roles, access, site, window):
    """Places the cluster's cells, widest first, into the free sites nearest to the anchor and within the
    window around it, each where the ties can reach its pins.
    Returns ([(cell index, segment index, x)], free intervals) or None."""
    ax, ay = anchor
    order = sorted(near, key=lambda i: abs((segments[i]["x0"] + segments[i]["x1"]) / 2 - ax) +
                   abs(segments[i]["y"] - ay))
    left = {i: list(free[i]) for i in order}
    placed = []
    for cell in sorted(range(len(widths)), key=lambda c: -widths[c]):
        done = False
        for i in order:
            for k, (start, stop) in enumerate(left[i]):
                x = max(start, start + -(-(ax - window - start) // site) * site) if start < ax - window else start
                while x + widths[cell] <= min(stop, ax + window):
                    if access(roles[cell], x, segments[i]["y"], segments[i]["orient"]):
                        placed.append((cell, i, x))
                        pieces = [(a, b) for a, b in ((start, x), (x + widths[cell], stop)) if b > a]
                        left[i][k:k + 1] = pieces
                        done = True
                        break
                    x += site
                if done:
                    break
            if done:
                break
        if not done:
            return None
    return placed, left


def main():
    parser = argparse.ArgumentParser(description="Sites of the spare cell clusters on a routed layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=150.0, help="limit, um, from any cell to a complete cluster")
    parser.add_argument("--margin", type=float, default=10.0, help="um kept under the reach when choosing")
    parser.add_argument("--window", type=float, default=20.0, help="um around an anchor that a cluster may use")
    parser.add_argument("--window-rows", type=int, default=2, help="rows above and below an anchor")
    parser.add_argument("--step", type=float, default=12.0, help="um between candidate anchors along a row")
    parser.add_argument("--row-step", type=int, default=1, help="rows between candidate anchors")
    parser.add_argument("--spacing", type=float, default=0.18, help="Metal1 spacing, um")
    parser.add_argument("--zone", action="append", default=[],
                        help="DOMAIN:X0:X1:REACH, a longer reach for the cells of a domain with x0 <= x < x1 (um)")
    parser.add_argument("--m2-clear", type=float, default=0.355,
                        help="um around a via site that other nets' Metal2 must keep clear (half a via pad and a spacing)")
    parser.add_argument("--via-inset", type=float, default=0.105,
                        help="um from a pin shape's edge to a Via1 centre (half the cut and its Metal1 enclosure)")
    parser.add_argument("--switched-prefix", default="u_canceller/")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    dbu = block.getDefUnits()
    um = lambda value: int(round(value * dbu))  # noqa: E731

    segments, site_width, row_height = free_segments(block, um(args.spacing))
    free = [[(s["x0"], s["x1"])] for s in segments]
    masters = {}
    roles, widths = {}, {}
    for domain in ("always_on", "switched"):
        for role, name in cells_of_cluster(domain):
            masters[role] = block.getDataBase().findMaster(name)
            if masters[role] is None:
                sys.exit(f"no master {name}")
        roles[domain] = [role for role, _ in cells_of_cluster(domain)]
        widths[domain] = [masters[role].getWidth() for role in roles[domain]]

    # Pins that the ties reach must keep a Via1 site that no other net's
    # Metal2 comes within half a via pad and one spacing of
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("Metal2"))
    tracks = np.array(sorted(set(grid.getGridX())), dtype=np.int64)
    bucket = um(2.0)
    index = metal2_index(block, um(args.m2_clear), bucket)
    pins = {role: signal_pins(master, not role.startswith("tie")) for role, master in masters.items()}
    access = Access(index, bucket, pins, row_height, um(args.via_inset), tracks)

    # Standard cells of the design by domain (no fill, no macro)
    cells = {"switched": [], "always_on": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(FILL_PREFIX):
            continue
        region = inst.getRegion()
        if region is None:
            sys.exit(f"{inst.getName()} has no region")
        cells[region.getName()].append(inst.getLocation())
    points = {domain: np.array(values, dtype=np.int64) for domain, values in cells.items()}

    # Candidate anchors on a grid over the free segments of each domain
    step, row_step = um(args.step), args.row_step * row_height
    window, window_y = um(args.window), args.window_rows * row_height
    by_row = {}
    for index, segment in enumerate(segments):
        by_row.setdefault(segment["y"], []).append(index)
    ys = sorted(by_row)
    # A cluster is anchored where its flop, the widest cell, fits, and on a
    # coarser grid over every free segment, from which the cells are packed
    # into the nearest free sites
    candidates = {}
    widest = max(max(w) for w in widths.values())
    for segment in segments:
        if segment["y"] % row_step == 0:
            x = segment["x0"]
            while x + widest <= segment["x1"]:
                candidates[(x, segment["y"], segment["region"])] = None
                x += step
        if segment["y"] % (2 * row_step) == 0:
            x = -(-segment["x0"] // (2 * step)) * 2 * step
            while x < segment["x1"]:
                candidates[(x, segment["y"], segment["region"])] = None
                x += 2 * step
    def near(anchor, region):
        ax, ay = anchor
        found = []
        for y in ys:
            if abs(y - ay) > window_y:
                continue
            for i in by_row[y]:
                s = segments[i]
                if s["region"] == region and s["x1"] > ax - window and s["x0"] < ax + window:
                    found.append(i)
        return found

    reach = um(args.reach - args.margin)

    def evaluate(key):
        x, y, region = key
        result = pack((x, y), segments, near((x, y), region), widths[region], free, roles[region], access, site_width,
                      window)
        if result is None:
            return None
        placed, left = result
        spots = np.array([(start, segments[i]["y"]) for _, i, start in placed], dtype=np.int64)
        return placed, spots, left

    # Greedy cover, one domain at a time
    chosen = []
    for domain in ("switched", "always_on"):
        pts = points[domain]
        # Cell origins, each place once, weighted by its cells
        grid, weights = np.unique(pts, axis=0, return_counts=True)
        limit = np.full(len(grid), reach, dtype=np.int64)
        for zone in args.zone:
            name, x0, x1, zone_reach = zone.split(":")
            if name == domain:
                inside = (grid[:, 0] >= um(float(x0))) & (grid[:, 0] < um(float(x1)))
                limit[inside] = um(float(zone_reach) - args.margin)
        uncovered = np.ones(len(grid), dtype=bool)
        pool = {}
        for key in candidates:
            if key[2] != domain:
                continue
            value = evaluate(key)
            if value is not None:
                pool[key] = value
        print(f"{domain}: {len(pts)} cells, {len(pool)} candidate clusters", flush=True)
        if not pool:
            sys.exit(f"{domain}: no cluster fits anywhere")

        def covered_by(spots):
            worst = np.zeros(len(grid), dtype=np.int64)
            for sx, sy in spots:
                np.maximum(worst, np.abs(grid[:, 0] - sx) + np.abs(grid[:, 1] - sy), out=worst)
            return worst <= limit

        # Greedy cover, hardest cell first: the uncovered grid point that the
        # fewest candidate clusters reach picks, among those, the cluster that
        # reaches the most uncovered cells
        keys = list(pool)
        index = {key: i for i, key in enumerate(keys)}
        cover = np.array([covered_by(pool[key][1]) for key in keys])

        # Cells that no cluster can reach within the reach, with the best
        # reach that any cluster gives them
        best = np.full(len(grid), np.iinfo(np.int64).max)
        for key in keys:
            worst = np.zeros(len(grid), dtype=np.int64)
            for sx, sy in pool[key][1]:
                np.maximum(worst, np.abs(grid[:, 0] - sx) + np.abs(grid[:, 1] - sy), out=worst)
            np.minimum(best, worst, out=best)
        beyond = best > limit
        if beyond.any():
            print(f"{domain}: {int(weights[beyond].sum())} cells beyond {(reach) / dbu:.0f} um of every possible"
                  f" cluster, the worst at {best[beyond].max() / dbu:.1f} um; near "
                  + ", ".join(f"({x / dbu:.0f}, {y / dbu:.0f}: {b / dbu:.0f})"
                              for (x, y), b in zip(grid[beyond][::max(1, beyond.sum() // 12)],
                                                   best[beyond][::max(1, beyond.sum() // 12)])))
            xs = grid[beyond][:, 0] / dbu
            print(f"{domain}: those cells lie between x = {xs.min():.0f} and {xs.max():.0f} um")
        alive = np.ones(len(keys), dtype=bool)
        while uncovered.any():
            open_points = np.flatnonzero(uncovered)
            options = cover[alive][:, open_points].sum(axis=0)
            if options.min() == 0:
                lost = open_points[options == 0]
                where = ", ".join(f"({x / dbu:.0f}, {y / dbu:.0f})" for x, y in grid[lost][:8])
                sys.exit(f"{domain}: {int(weights[lost].sum())} cells have no cluster within "
                         f"{args.reach - args.margin} um, near {where}")
            hard = open_points[int(np.argmin(options))]
            choices = np.flatnonzero(alive & cover[:, hard])
            gains = (cover[choices][:, open_points] * weights[open_points]).sum(axis=1)
            pick = int(choices[int(np.argmax(gains))])
            key = keys[pick]
            placed, spots, left = pool.pop(key)
            alive[pick] = False
            uncovered &= ~cover[pick]
            chosen.append((domain, key, placed))
            # Take the used sites off, and repack the candidates nearby
            for i, remaining in left.items():
                free[i] = remaining
            for other in list(pool):
                if abs(other[0] - key[0]) <= 2 * window + step and abs(other[1] - key[1]) <= 2 * window_y + row_step:
                    value = evaluate(other)
                    if value is None:
                        del pool[other]
                        alive[index[other]] = False
                    else:
                        pool[other] = value
                        cover[index[other]] = covered_by(value[1])
        print(f"{domain}: {sum(1 for c in chosen if c[0] == domain)} clusters", flush=True)

    # Figures of the plan: cells by master and domain, spare area, fill cells
    # under the spares, and the worst reach by domain and zone
    table = []
    counts = {"switched": 0, "always_on": 0}
    for domain, key, placed in sorted(chosen, key=lambda c: (c[0] != "always_on", c[1][1], c[1][0])):
        code = "s" if domain == "switched" else "b"
        name = f"{code}{counts[domain]:02d}"
        counts[domain] += 1
        prefix = (args.switched_prefix if domain == "switched" else "") + f"eco2_spare_{name}_"
        ties = {}
        for tie, level, loads in tie_groups(domain):
            for role, pin in loads:
                ties.setdefault(role, []).append(f"{pin}={tie}")
        for cell, i, start in sorted(placed, key=lambda p: (segments[p[1]]["y"], p[2])):
            role = roles[domain][cell]
            table.append((name, domain, prefix + role, masters[role].getName(), start, segments[i]["y"],
                          segments[i]["orient"], ",".join(ties.get(role, [])) or "-", masters[role].getWidth()))

    area = sum(row[8] * row_height for row in table) / dbu / dbu
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.getName().startswith(FILL_PREFIX):
            cell_area += master.getWidth() * master.getHeight()
    cell_area /= dbu * dbu
    fill_hit = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith(FILL_PREFIX):
            continue
        x, y = inst.getLocation()
        if any(row[5] == y and row[4] < x + master.getWidth() and x < row[4] + row[8] for row in table):
            fill_hit += 1
    tie_cells = sum(1 for row in table if row[3] in TIE_MASTER.values())
    figures = [f"clusters: {counts['always_on']} always-on, {counts['switched']} switched",
               f"cells: {len(table)} ({len(table) - tie_cells} spares and {tie_cells} tie cells)",
               f"spare area: {area:.1f} um2, {100 * area / cell_area:.2f}% of the standard cells' {cell_area:.1f} um2",
               f"fill cells under the spares: {fill_hit}"]
    by_master = {}
    for row in table:
        by_master.setdefault((row[3], row[1]), 0)
        by_master[(row[3], row[1])] += 1
    for (master, domain), count in sorted(by_master.items()):
        figures.append(f"master {master} {domain}: {count}")
    for domain in ("always_on", "switched"):
        pts = points[domain]
        worst = np.full(len(pts), np.iinfo(np.int64).max)
        for name in sorted({row[0] for row in table if row[1] == domain}):
            spots = np.array([(row[4], row[5]) for row in table if row[0] == name], dtype=np.int64)
            far = np.zeros(len(pts), dtype=np.int64)
            for sx, sy in spots:
                np.maximum(far, np.abs(pts[:, 0] - sx) + np.abs(pts[:, 1] - sy), out=far)
            np.minimum(worst, far, out=worst)
        inside = np.zeros(len(pts), dtype=bool)
        for zone in args.zone:
            zone_domain, x0, x1, zone_reach = zone.split(":")
            if zone_domain == domain:
                here = (pts[:, 0] >= um(float(x0))) & (pts[:, 0] < um(float(x1)))
                if here.any():
                    figures.append(f"worst reach {domain} in zone {x0} to {x1} um: {worst[here].max() / dbu:.2f} um"
                                   f" ({int(here.sum())} cells, limit {zone_reach} um)")
                inside |= here
        figures.append(f"worst reach {domain} elsewhere: {worst[~inside].max() / dbu:.2f} um"
                       f" ({int((~inside).sum())} cells, limit {args.reach} um)")

    lines = [
        "# spares.tsv - sites of the spare cell clusters of ECO 2",
        f"# Generated by eco/eco2/plan.py from {args.def_file} (SHA-256 {sha256(args.def_file)})",
        "# with: " + " ".join(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]),
    ]
    lines += [f"# {figure}" for figure in figures]
    lines.append("# cluster\tdomain\tinstance\tmaster\tx_um\ty_um\torient\tties")
    for row in table:
        lines.append("\t".join(list(row[:4]) + [f"{row[4] / dbu:.2f}", f"{row[5] / dbu:.2f}"] + list(row[6:8])))
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(figures))


if __name__ == "__main__":
    main()
