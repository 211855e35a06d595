#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_picture.py - layout picture with the spare clusters marked
# ----------------------------------------------------------------------------

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_def  # noqa: E402
from ir_picture import write_png  # noqa: E402

BACKGROUND = (255, 255, 255)
REGION = {"always_on": (214, 236, 214), "switched": (222, 230, 244)}
MACRO = (120, 120, 120)
CELL = (150, 150, 150)
SPARE = {"always_on": (200, 30, 30), "switched": (20, 60, 200)}


def main():
    parser = argparse.ArgumentParser(description="Picture of a final layout with its spare clusters marked.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True, help="the plan's table of spare cells")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = [[list(BACKGROUND) for _ in range(args.width)] for _ in range(height)]

    def box(a, b, c, d, colour):
        for row in range(max(0, int((y1 - d) * scale)), min(height, int((y1 - b) * scale) + 1)):
            for column in range(max(0, int((a - x0) * scale)), min(args.width, int((c - x0) * scale) + 1)):
                pixels[row][column] = list(colour)

    for name, area in design["regions"].items():
        if name in REGION:
            box(*area, REGION[name])

    # Macros as blocks, standard cells as a grey dot at their origin
    for name, component in design["components"].items():
        if not component["place"] or component["master"].startswith("sg13g2_fill"):
            continue
        x, y, _ = component["place"]
        if component["master"].startswith("RM_"):
            box(x, y, x + round(784.48 * units), y + round(191.34 * units), MACRO)
        elif "eco2_spare_" not in name:
            row, column = int((y1 - y) * scale), int((x - x0) * scale)
            if 0 <= row < height and 0 <= column < args.width:
                pixels[row][column] = list(CELL)

    # Each cluster as a square around its cells
    clusters = {}
    for line in open(args.table):
        if line.startswith("#") or not line.strip():
            continue
        cluster, domain, name, master, x, y = line.split("\t")[:6]
        if name not in design["components"]:
            sys.exit(f"{name} of the table is not in {args.def_file}")
        clusters.setdefault((cluster, domain), []).append((float(x) * units, float(y) * units))
    half = 5 / scale
    for (cluster, domain), spots in clusters.items():
        cx = sum(x for x, _ in spots) / len(spots)
        cy = sum(y for _, y in spots) / len(spots)
        box(cx - half, cy - half, cx + half, cy + half, SPARE[domain])

    write_png(args.output, args.width, height, [[value for pixel in row for value in pixel] for row in pixels])
    print(f"spare picture: {len(clusters)} clusters on {args.def_file}, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
