#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py - spare cell clusters against the plan
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import sys
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import Check, read_def, read_lef, read_plan  # noqa: E402

FILL = "sg13g2_fill_"
TIE_LEVEL = {"sg13g2_tielo": "lo", "sg13g2_tiehi": "hi"}
MAX_FANOUT = 8
AREA_SHARE = 3.0


def read_table(path):
    """Rows of the plan's table, and the plan's reach settings from its header."""
    rows = []
    reach, zones = None, []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("# with:"):
            words = shlex.split(line[len("# with:"):])
            for index, word in enumerate(words):
                if word == "--reach":
                    reach = float(words[index + 1])
                elif word == "--zone":
                    domain, x0, x1, zone_reach = words[index + 1].split(":")
                    zones.append((domain, float(x0), float(x1), float(zone_reach)))
            continue
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            sys.exit(f"FAIL spares: table line with {len(fields)} fields: {line}")
        cluster, domain, name, master, x, y, orient, ties = fields
        rows.append({"cluster": cluster, "domain": domain, "name": name, "master": master,
                     "x": float(x), "y": float(y), "orient": orient,
                     "ties": dict(item.split("=") for item in ties.split(",")) if ties != "-" else {}})
    return rows, (150.0 if reach is None else reach), zones


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a final layout against the plan's table.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--switched-net", default="VDD_SW")
    parser.add_argument("--always-on-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--switched-prefix", default="u_canceller/")
    parser.add_argument("--spare-pattern", default=r"(^|/)eco2_spare_")
    parser.add_argument("--clamp-pattern", default=r"^u_iso")
    parser.add_argument("--clamp-pin", default="A")
    parser.add_argument("--drop-cluster", help="take this cluster out of the layout first (the check's bad input)")
    parser.add_argument("--used", metavar="PLAN", help="rewire table of a fix, whose spares leave their clusters")
    parser.add_argument("--reach", type=float, metavar="UM",
                        help="reach of every cell in both domains, in place of the table's reach and zones")
    args = parser.parse_args()

    check = Check()
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    rows, reach, zones = read_table(args.table)
    if args.reach is not None:
        reach, zones = args.reach, []
    if not rows:
        sys.exit("FAIL spares: the table holds no cell")

    plan = []
    if args.used:
        try:
            plan = read_plan(args.used)
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL spares: {error}")
    rewired = {(line["instance"], line["pin"]): line for line in plan}

    spare = re.compile(args.spare_pattern)
    if args.drop_cluster:
        dropped = [row["name"] for row in rows if row["cluster"] == args.drop_cluster]
        if not dropped:
            sys.exit(f"FAIL spares: no cluster {args.drop_cluster} to take out")
        for name in dropped:
            components.pop(name, None)
        print(f"bad input: cluster {args.drop_cluster} ({len(dropped)} cells) taken out of the layout")

    # Nets of each pin, from the DEF's nets and special nets
    pin_net = {}
    every = {}
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "*":
                every[pin] = net
                continue
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))

    def net_of(inst, pin):
        return pin_net.get((inst, pin), every.get(pin))

    # Cells by the table, and the clusters they form
    planned = {row["name"]: row for row in rows}
    clusters = defaultdict(list)
    for row in rows:
        clusters[row["cluster"]].append(row)
    def roles_of(members):
        return Counter(re.sub(r"^.*_[bs]\d+_", "", row["name"]) for row in members)

    # Spares that the plan uses, and the pins left on each tie
    used = {inst for inst, _ in rewired if inst in planned}
    used_clusters = sorted({planned[inst]["cluster"] for inst in used})
    tie_loads = defaultdict(set)
    for name, row in planned.items():
        for pin, tie in row["ties"].items():
            if (name, pin) not in rewired:
                tie_loads[name[:name.rfind("_") + 1] + tie].add((name, pin))

    # Every cluster of a domain holds the same cells in the table
    roles = {}
    for cluster, members in clusters.items():
        domain = members[0]["domain"]
        roles.setdefault(domain, roles_of(members))
        check.expect(roles_of(members) == roles[domain], f"cluster {cluster}: other cells than its domain's first")
    extra = sorted(name for name in components if spare.search(name) and name not in planned)
    check.expect(not extra, f"{len(extra)} spare cells that the table does not name, such as {extra[:3]}")

    placed = {}
    for name, row in planned.items():
        component = components.get(name)
        if not check.expect(component is not None, f"{name}: not in the layout"):
            continue
        x, y, orient = component["place"] or (None, None, None)
        ok = check.expect(component["master"] == row["master"], f"{name}: {component['master']}, planned {row['master']}")
        ok &= check.expect((x, y) == (round(row["x"] * units), round(row["y"] * units)),
                           f"{name}: at ({x / units}, {y / units}), planned ({row['x']}, {row['y']})")
        ok &= check.expect(component["region"] == row["domain"],
                           f"{name}: in region {component['region']}, planned {row['domain']}")
        named_switched = name.startswith(args.switched_prefix)
        ok &= check.expect(named_switched == (row["domain"] == "switched"),
                           f"{name}: its name puts it in the {'switched' if named_switched else 'always-on'} domain")
        if ok:
            placed[name] = row

    # Complete clusters: every role of the first cluster, each in place
    complete = {}
    for cluster, members in clusters.items():
        have = roles_of(row for row in members if row["name"] in placed)
        want = roles[members[0]["domain"]]
        if check.expect(have == want, f"cluster {cluster}: {sum(have.values())} of {sum(want.values())} cells in place"):
            complete[cluster] = members

    # Supplies and ties
    for name, row in placed.items():
        pins = masters[row["master"]]["pins"]
        rail = args.switched_net if row["domain"] == "switched" else args.always_on_net
        prefix = name[:name.rfind("_") + 1]
        for pin, (direction, use, _) in pins.items():
            net = net_of(name, pin)
            if (name, pin) in rewired:
                continue
            if use == "POWER":
                check.expect(net == rail, f"{name}/{pin}: on {net}, not on {rail}")
            elif use == "GROUND":
                check.expect(net == args.ground_net, f"{name}/{pin}: on {net}, not on {args.ground_net}")
            elif direction == "INPUT":
                tie = row["ties"].get(pin)
                if not check.expect(tie is not None, f"{name}/{pin}: no tie in the plan"):
                    continue
                drivers = [(inst, p) for inst, p in loads.get(net, []) if components.get(inst, {}).get("master") in TIE_LEVEL]
                check.expect(len(drivers) == 1 and drivers[0][0] == prefix + tie and
                             TIE_LEVEL[components[drivers[0][0]]["master"]] == tie[3:5],
                             f"{name}/{pin}: on net {net}, not on {prefix + tie}")
            elif direction == "OUTPUT" and row["master"] not in TIE_LEVEL:
                check.expect(net is None, f"{name}/{pin}: output wired to {net}")
        if row["master"] in TIE_LEVEL and not plan:
            out = next(p for p, (d, u, _) in pins.items() if d == "OUTPUT")
            net = pin_net.get((name, out))
            fanout = len([1 for inst, p in loads.get(net, []) if inst != name])
            check.expect(net is not None and 0 < fanout <= MAX_FANOUT, f"{name}: tie net {net} with {fanout} loads")
        elif row["master"] in TIE_LEVEL:
            out = next(p for p, (d, u, _) in pins.items() if d == "OUTPUT")
            net = pin_net.get((name, out))
            have = {(inst, p) for inst, p in loads.get(net, []) if inst != name}
            want = tie_loads[name] | {key for key, line in rewired.items() if net is not None and line["to"] == net}
            stray = sorted(have ^ want)
            check.expect(not stray and len(have) <= MAX_FANOUT,
                         f"{name}: tie net {net} with {len(have)} loads, {len(want)} after the plan"
                         + (f", such as {stray[0][0]}/{stray[0][1]}" if stray else ""))

    # Pins of the plan on the nets that it names
    def port_driven(net):
        return any(inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT"
                   for inst, pin in design["nets"].get(net, []))

    def pin_direction(inst, pin):
        component = components.get(inst)
        if component is None or component["master"] not in masters:
            return None
        return masters[component["master"]]["pins"].get(pin, (None,))[0]

    plan_rows = []
    for (inst, pin), line in rewired.items():
        direction = pin_direction(inst, pin)
        net = net_of(inst, pin)
        target = None if line["to"] == "-" else line["to"]
        ok = check.expect(inst in components, f"plan: {inst} is not in the layout")
        ok = ok and check.expect(direction is not None, f"plan: {inst} ({components[inst]['master']}) has no pin {pin}")
        ok = ok and check.expect(net == target, f"{inst}/{pin}: on net {net}, the plan names {line['to']}")
        if ok and target is not None:
            drivers = [(i, p) for i, p in design["nets"].get(net, []) if pin_direction(i, p) == "OUTPUT"]
            others = [(i, p) for i, p in design["nets"].get(net, []) if (i, p) != (inst, pin)]
            if direction == "OUTPUT":
                ok = check.expect(drivers == [(inst, pin)] and others,
                                  f"{inst}/{pin}: net {net} with {len(drivers)} drivers and {len(others)} other pins")
            else:
                ok = check.expect(len(drivers) + port_driven(net) == 1,
                                  f"{inst}/{pin}: net {net} with {len(drivers) + port_driven(net)} drivers")
        if ok and inst in planned:
            if direction == "OUTPUT":
                ok = check.expect(line["from"] == "-", f"plan: {inst}/{pin} is an output, open on release 1.2,"
                                                       f" not on {line['from']}")
            else:
                tie = planned[inst]["ties"].get(pin)
                tie_name = inst[:inst.rfind("_") + 1] + tie if tie else None
                tie_master = masters.get(components.get(tie_name, {}).get("master"), {"pins": {}})
                tie_out = next((p for p, (d, _, _) in tie_master["pins"].items() if d == "OUTPUT"), None)
                tie_net = pin_net.get((tie_name, tie_out))
                ok = check.expect(tie is not None and (tie_net is None or line["from"] == tie_net),
                                  f"plan: {inst}/{pin} leaves {line['from']}, its tie's net is {tie_net}")
        plan_rows.append((inst, pin, line["from"], line["to"], net, "ok" if ok else "FAIL"))

    # Area of the spares against the standard cells of the design
    def area(master):
        width, height = masters[master]["size"]
        return width * height

    design_cells = {name: c for name, c in components.items()
                    if c["place"] and not c["master"].startswith(FILL) and masters[c["master"]]["class"].startswith("CORE")
                    and not spare.search(name)}
    cell_area = sum(area(c["master"]) for c in design_cells.values())
    spare_area = sum(area(row["master"]) for row in placed.values())
    share = 100 * spare_area / cell_area
    check.expect(share <= AREA_SHARE, f"spare area {share:.2f}% of the standard cells, over {AREA_SHARE}%")

    # Reach: every design cell to the nearest complete cluster of its domain,
    # before the fix and, with a plan, after it from the clusters left complete
    remaining = {cluster: members for cluster, members in complete.items() if cluster not in used_clusters}

    def reach_to(points, chosen):
        best = np.full(len(points), np.iinfo(np.int64).max)
        nearest = np.full(len(points), -1)
        for number, (_, members) in enumerate(chosen):
            far = np.zeros(len(points), dtype=np.int64)
            for row in members:
                sx, sy = round(row["x"] * units), round(row["y"] * units)
                np.maximum(far, np.abs(points[:, 0] - sx) + np.abs(points[:, 1] - sy), out=far)
            closer = far < best
            best[closer] = far[closer]
            nearest[closer] = number
        return best, nearest

    def distance(value):
        return "no cluster" if value == np.iinfo(np.int64).max else f"{value / units:.2f} um"

    worst = {}
    changed = []
    late = []
    for domain in ("always_on", "switched"):
        cells = [(name, c["place"][0], c["place"][1]) for name, c in design_cells.items() if c["region"] == domain]
        if not check.expect(cells, f"no standard cell in region {domain}"):
            continue
        points = np.array([(x, y) for _, x, y in cells], dtype=np.int64)
        ours = [(cluster, members) for cluster, members in complete.items() if members[0]["domain"] == domain]
        kept = [(cluster, members) for cluster, members in ours if cluster in remaining]
        best, nearest = reach_to(points, ours)
        after, nearest_after = reach_to(points, kept) if plan else (best, nearest)
        limit = np.full(len(points), round(reach * units), dtype=np.int64)
        inside = np.zeros(len(points), dtype=bool)
        for zone_domain, x0, x1, zone_reach in zones:
            if zone_domain == domain:
                here = (points[:, 0] >= round(x0 * units)) & (points[:, 0] < round(x1 * units))
                limit[here] = round(zone_reach * units)
                inside |= here
                if here.any():
                    worst[f"{domain} x {x0:g} to {x1:g} um"] = (best[here].max() / units, zone_reach, int(here.sum()),
                                                                after[here].max() / units)
                    far = int((best[here] > round(reach * units)).sum())
                    far_after = int((after[here] > round(reach * units)).sum())
                    print(f"{domain} cells at x {x0:g} to {x1:g} um beyond {reach:g} um of a complete cluster: {far}"
                          + (f" before the fix, {far_after} after" if plan else ""))
        worst[f"{domain} elsewhere"] = (best[~inside].max() / units, reach, int((~inside).sum()),
                                        after[~inside].max() / units)
        beyond = np.flatnonzero(best > limit)
        if plan:
            for index in np.flatnonzero(after != best):
                name, x, y = cells[index]
                changed.append((after[index] - best[index], name, x, y, domain, best[index], ours[nearest[index]][0],
                                after[index], kept[nearest_after[index]][0] if nearest_after[index] >= 0 else "-"))
            for index in np.flatnonzero(after > limit):
                name, x, y = cells[index]
                cluster = kept[nearest_after[index]][0] if nearest_after[index] >= 0 else "-"
                late.append(f"{name} at ({x / units}, {y / units}): {domain}, nearest complete cluster {cluster}"
                            f" at {distance(after[index])} ({distance(best[index])} before the fix),"
                            f" limit {limit[index] / units:g} um")
        for index in beyond[:5]:
            name, x, y = cells[index]
            far = "no cluster" if best[index] == np.iinfo(np.int64).max else f"{best[index] / units:.1f} um"
            check.expect(False, f"{name} at ({x / units}, {y / units}): nearest complete {domain} cluster {far},"
                                f" limit {limit[index] / units:g} um")
        if len(beyond) > 5:
            check.expect(False, f"... {len(beyond) - 5} more {domain} cells beyond their reach")

    # Switched logic reaches the band only at a clamp's data pin
    crossings = 0
    for net, pins in design["nets"].items():
        drivers = [inst for inst, pin in pins if inst in components and
                   masters[components[inst]["master"]]["pins"].get(pin, ("",))[0] == "OUTPUT"]
        if not any(components[inst]["region"] == "switched" for inst in drivers):
            continue
        for inst, pin in pins:
            if inst == "PIN":
                crossings += check.expect(False, f"net {net} of switched logic reaches port {pin}") is False
                continue
            component = components.get(inst)
            if component is None or component["region"] != "always_on":
                continue
            direction = masters[component["master"]]["pins"].get(pin, ("",))[0]
            clamp = re.search(args.clamp_pattern, inst) and pin == args.clamp_pin
            if direction == "INPUT" and not clamp:
                crossings += 1
                check.expect(False, f"net {net} of switched logic reaches {inst}/{pin} in the band without a clamp")

    # Figures
    by_domain = Counter(members[0]["domain"] for members in complete.values())
    types = Counter((row["master"], row["domain"]) for row in placed.values())
    if plan:
        print(f"plan {args.used}: {len(rewired)} pins, {sum(inst in planned for inst, _ in rewired)} of them on"
              f" {len(used)} spares of cluster {', '.join(used_clusters) or 'none'}")
        print(f"  {'pin':32s} {'from':22s} {'to':22s} {'in the layout':22s} result")
        for inst, pin, source, target, net, result in plan_rows:
            print(f"  {inst + '/' + pin:32s} {source:22s} {target:22s} {str(net):22s} {result}")
        print(f"clusters complete before the fix: {by_domain['always_on']} always-on, {by_domain['switched']} switched,"
              f" of {len(clusters)} planned")
        left = Counter(members[0]["domain"] for members in remaining.values())
        print(f"clusters complete after the fix: {left['always_on']} always-on, {left['switched']} switched"
              f" ({', '.join(used_clusters) or 'none'} used)")
    else:
        print(f"clusters complete: {by_domain['always_on']} always-on, {by_domain['switched']} switched,"
              f" of {len(clusters)} planned")
    for (master, domain), count in sorted(types.items()):
        print(f"  {master:18s} {domain:10s} {count}")
    print(f"switched nets into the band other than at a clamp's data pin: {crossings}")
    print(f"spare area: {spare_area:.1f} um2, {share:.2f}% of the design's {cell_area:.1f} um2 of standard cells"
          f" (limit {AREA_SHARE}%)")
    for key, (value, limit, count, value_after) in worst.items():
        if plan:
            print(f"worst reach {key}: {value:.2f} um before the fix, {value_after:.2f} um after, over {count} cells"
                  f" (limit {limit:g} um)")
        else:
            print(f"worst reach {key}: {value:.2f} um over {count} cells (limit {limit:g} um)")
    if plan:
        by_change = Counter(item[4] for item in changed)
        print(f"cells whose reach changed: {len(changed)} ({by_change['always_on']} always-on, {by_change['switched']} switched)")
        for _, name, x, y, domain, before, cluster, after, cluster_after in sorted(changed, key=lambda item: -item[7]):
            print(f"  {name:44s} ({x / units:7.2f}, {y / units:7.2f}) {domain:9s} {before / units:7.2f} um to {cluster}"
                  f" before, {distance(after)} to {cluster_after} after")

    for message in check.failures[:40]:
        print(f"  {message}")
    if len(check.failures) > 40:
        print(f"  ... {len(check.failures) - 40} more")
    # A fix takes its clusters out of the reach, which the plan set for the
    # spares as placed, so the reach after it is reported and not judged
    if late:
        print(f"MISS spares reach after the fix: {len(late)} cells beyond their limit (reported, not judged)")
        for line in late:
            print(f"  {line}")
    if check.failures:
        print(f"FAIL spares: {len(check.failures)} failures, {check.passes} checks passed")
        return 1
    print(f"PASS spares: {check.passes} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
