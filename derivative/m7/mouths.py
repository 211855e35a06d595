#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mouths.py - nets across the macro channel mouths of a layout
# ----------------------------------------------------------------------------
"""Finds the macro columns of a placed or routed DEF (macros flush with the
west or east core edge), the gaps between their macros and at their ends
that a pin edge faces, and counts the nets whose guides on a horizontal
layer cross each gap's mouth (the column's inner halo edge), against the
Metal3 and Metal5 tracks that the mouth offers at the given shares."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from floorplan_check import read_def, read_lef, bbox  # noqa: E402
from channel_report import read_guides, kind_of, HORIZONTAL  # noqa: E402

PIN_EDGE = {"N": "south", "FN": "south", "S": "north", "FS": "north"}
CAPTURE = re.compile(r"capture_(low|high)_q")


def kind(net, driver):
    return "capture" if CAPTURE.search(net) or CAPTURE.search(driver) else kind_of(net, driver)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--shares", default="Metal3 0.20 Metal5 0.05", help="layer shares held back")
    parser.add_argument("--halo", type=float, default=5.0)
    parser.add_argument("--pitch", type=float, default=0.42, help="horizontal track pitch, um")
    parser.add_argument("--row-height", type=float, default=3.78, help="um")
    parser.add_argument("--band", default="always_on", help="region below the macro columns")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    guides = read_guides(args.guide)
    units = design["units"]
    halo = round(args.halo * units)
    shares = dict(zip(args.shares.split()[0::2], [float(v) for v in args.shares.split()[1::2]]))

    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + round(args.row_height * units))
    band_top = design["regions"][args.band][3] if args.band in design["regions"] else core[1]

    columns = {"west": [], "east": []}
    for name, component in design["components"].items():
        if component["place"] and masters.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            box = bbox(component, masters, units)
            side = "west" if box[0] == core[0] else "east" if box[2] == core[2] else None
            if side is None:
                print(f"macro {name} stands in neither column")
                return 1
            columns[side].append((box, PIN_EDGE[component["place"][2]], name))

    drivers = {}
    outputs = {name: {pin for pin, (direction, _, _) in master["pins"].items() if direction == "OUTPUT"}
               for name, master in masters.items()}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            component = design["components"].get(inst)
            if component and pin in outputs.get(component["master"], ()):
                drivers[net] = inst
                break

    # Gaps that a pin edge faces, from the band to the core's north edge
    mouths = []
    for side, macros in columns.items():
        macros.sort()
        floor = (band_top, None)
        for box, edge, _ in macros + [((0, core[3], 0, core[3]), "none", None)]:
            below_faces = floor[1] == "north"
            above_faces = edge == "south"
            if (below_faces or above_faces) and box[1] > floor[0]:
                x0 = min(b[0] for b, _, _ in macros)
                x1 = max(b[2] for b, _, _ in macros)
                mouth_x = x1 + halo if side == "west" else x0 - halo
                mouths.append((side, mouth_x, floor[0], box[1]))
            floor = (box[3], edge)

    print(f"Channel mouths (shares held back: {args.shares})")
    print("%-6s %9s %9s %7s %6s %6s %6s %7s  %s" % (
        "Column", "From", "To", "Height", "Rows", "Nets", "Tracks", "Use", "Kinds"))
    for side, mouth_x, y_low, y_high in sorted(mouths, key=lambda m: (m[0], m[2])):
        crossing = collections.defaultdict(set)
        for net, boxes in guides.items():
            for gx0, gy0, gx1, gy1, layer in boxes:
                if layer in HORIZONTAL and gx0 < mouth_x < gx1 and y_low < (gy0 + gy1) / 2 < y_high:
                    crossing[net].add(layer)
        height = (y_high - y_low) / units
        tracks = int(height / args.pitch)
        usable = sum(tracks * (1 - shares.get(layer, 0.0)) for layer in ("Metal3", "Metal5"))
        kinds = collections.Counter(kind(net, drivers.get(net, "")) for net in crossing)
        print("%-6s %9.2f %9.2f %7.2f %6.1f %6d %6.0f %6.0f%%  %s" % (
            side, y_low / units, y_high / units, height, height / args.row_height, len(crossing), usable,
            100.0 * len(crossing) / usable if usable else 0.0,
            ", ".join("%s %d" % item for item in kinds.most_common())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
