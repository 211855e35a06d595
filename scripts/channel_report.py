#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# channel_report.py - nets across each channel mouth and density by region
# ----------------------------------------------------------------------------
# Reads a placed or routed DEF and the router's guide file of the same
# layout, and prints for each channel mouth the nets whose guides cross it
# (a guide on a horizontal layer that spans the mouth's x with its middle
# inside the channel's height),
# by layer and by the kind of their driver, against the horizontal tracks
# that the mouth offers at given layer shares; then the standard-cell area
# and density of the band, the channels and the center column.

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_def, read_lef, read_settings, bbox  # noqa: E402

HORIZONTAL = ("Metal1", "Metal3", "Metal5")

# Kinds of nets by the name of their driver or net, first match wins
KINDS = [
    ("capture", r"capture_q"),
    ("hold select", r"read_q|hold|u_bank.*sel"),
    ("write queue", r"u_write_queue|wq_|write_q"),
    ("bist", r"u_mbist|bist"),
    ("scan", r"scan"),
    ("tree", r"^tree_|_tree|sesia_tree"),
    ("clock", r"clk|clock"),
    ("repair buffer", r"^rebuffer|^split|^wire|^buffer|^place|^input|^output|^hold"),
]


def kind_of(net, driver):
    for kind, pattern in KINDS:
        if re.search(pattern, driver) or re.search(pattern, net):
            return kind
    return "other"


def read_guides(path):
    guides = {}
    name = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line == "(":
            continue
        if line == ")":
            name = None
            continue
        fields = line.split()
        if len(fields) == 5 and name is not None:
            guides[name].append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        else:
            name = line.replace("\\", "")
            guides[name] = []
    return guides


def main():
    parser = argparse.ArgumentParser(description="Nets across the channel mouths and density by region.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--shares", default="Metal3 0.20 Metal5 0.05",
                        help="layer shares held back, as the router's adjustments")
    parser.add_argument("--verbose", action="store_true", help="list the crossing nets")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    masters = read_lef([os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram/lef", settings["sram_master"] + ".lef")])
    design = read_def(args.def_file)
    guides = read_guides(args.guide)
    units = design["units"]
    um = lambda value: round(float(value) * units)
    halo = um(settings["halo"])
    pitch = float(settings["track_y_pitch"])
    shares = dict(zip(args.shares.split()[0::2], [float(v) for v in args.shares.split()[1::2]]))

    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + um(settings["row_height"]))
    if "always_on" in design["regions"]:
        band_top = design["regions"]["always_on"][3]
    else:
        band_top = core[1] + int(settings["band_rows"]) * um(settings["row_height"])

    macro_re = re.compile(settings["macro_pattern"])
    macros = {}
    for name, component in design["components"].items():
        match = macro_re.search(name)
        if match:
            macros[int(match.group(1))] = bbox(component, masters, units)
    per_column = int(settings["macros_per_column"])
    orients = settings["macro_orients"].split()
    if len(macros) != 2 * per_column:
        print("channel report cannot run: found %d macros" % len(macros))
        return 1

    # Drivers of nets: the instance on an output pin
    outputs = {}
    for name, master in masters.items():
        outputs[name] = {pin for pin, (direction, use, rects) in master["pins"].items() if direction == "OUTPUT"}
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            component = design["components"].get(inst)
            if component and pin in outputs.get(component["master"], ()):
                driver[net] = inst
                break
        else:
            driver.setdefault(net, "PIN" if any(inst == "PIN" for inst, pin in terms) else "")

    # Channels: the open space above each macro row's pin edge (R0 faces
    # south, so its channel lies below it) up to the next macro
    channels = []
    for column, first in (("west", 0), ("east", per_column)):
        boxes = [macros[first + row] for row in range(per_column)]
        mouth_x = boxes[0][2] + halo if column == "west" else boxes[0][0] - halo
        for row, orient in enumerate(orients):
            if orient != "R0":
                continue
            y_high = boxes[row][1]
            y_low = boxes[row - 1][3] if row > 0 else band_top
            label = "%s row %d" % (column, row) if row == 0 else "%s rows %d/%d" % (column, row - 1, row)
            channels.append((label, column, mouth_x, y_low, y_high, boxes[row][0], boxes[row][2]))

    print("Channel mouths (shares held back: %s)" % args.shares)
    print("%-16s %8s %6s %6s %6s %8s %8s  %s" % ("Mouth", "Height", "Nets", "M3", "M5", "Tracks", "Use", "Kinds"))
    for label, column, mouth_x, y_low, y_high, x0, x1 in channels:
        crossing = collections.defaultdict(set)
        for net, boxes in guides.items():
            for gx0, gy0, gx1, gy1, layer in boxes:
                if layer in HORIZONTAL and gx0 < mouth_x < gx1 and y_low < (gy0 + gy1) / 2 < y_high:
                    crossing[net].add(layer)
        height = (y_high - y_low) / units
        tracks = int(height / pitch)
        usable = sum(tracks * (1 - shares.get(layer, 0.0)) for layer in ("Metal3", "Metal5"))
        kinds = collections.Counter(kind_of(net, driver.get(net, "")) for net in crossing)
        m3 = sum(1 for layers in crossing.values() if "Metal3" in layers)
        m5 = sum(1 for layers in crossing.values() if "Metal5" in layers)
        print("%-16s %8.2f %6d %6d %6d %8.0f %7.0f%%  %s" % (
            label, height, len(crossing), m3, m5, usable, 100.0 * len(crossing) / usable,
            ", ".join("%s %d" % item for item in kinds.most_common())))
        if args.verbose:
            for net in sorted(crossing):
                print("    %-60s %-50s %s" % (net, driver.get(net, ""), " ".join(sorted(crossing[net]))))

    # Density by region: cells without fill, over the area that rows give
    regions = collections.OrderedDict()
    west_x = macros[0][2] + halo
    east_x = macros[per_column][0] - halo
    regions["band"] = [(core[0], core[1], core[2], band_top)]
    regions["center column"] = [(west_x, band_top, east_x, core[3])]
    regions["channels"] = [(x0 if column == "west" else x0 - halo, y_low, x1 + halo if column == "west" else x1, y_high)
                           for label, column, mouth_x, y_low, y_high, x0, x1 in channels]
    area = collections.Counter()
    count = collections.Counter()
    for name, component in design["components"].items():
        if component["place"] is None or name.startswith("FILL_"):
            continue
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        box = bbox(component, masters, units)
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for region, boxes in regions.items():
            if any(b[0] <= cx < b[2] and b[1] <= cy < b[3] for b in boxes):
                area[region] += (box[2] - box[0]) * (box[3] - box[1]) / units ** 2
                count[region] += 1
                break
        else:
            area["elsewhere"] += (box[2] - box[0]) * (box[3] - box[1]) / units ** 2
            count["elsewhere"] += 1
    print()
    print("%-16s %10s %12s %12s %8s" % ("Region", "Cells", "Cell area", "Region area", "Density"))
    for region, boxes in regions.items():
        total = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / units ** 2
        print("%-16s %10d %12.0f %12.0f %7.1f%%" % (region, count[region], area[region], total,
                                                   100.0 * area[region] / total))
    if count["elsewhere"]:
        print("%-16s %10d %12.0f" % ("elsewhere", count["elsewhere"], area["elsewhere"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
