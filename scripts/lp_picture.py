#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lp_picture.py - layout picture with clock gates and spares marked
# ----------------------------------------------------------------------------
"""Draws a final layout: the regions, the macros, every standard cell as a
grey dot, the clock gates of the register groups as red squares, the
canceller's gate as a black one, and the spare clusters' cells in blue
(band) and green (switched)."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_def  # noqa: E402
from ir_picture import write_png  # noqa: E402

BACKGROUND = (255, 255, 255)
REGION = {"always_on": (214, 236, 214), "switched": (222, 230, 244)}
MACRO = (120, 120, 120)
CELL = (170, 170, 170)
KINDS = [("spare, band", (20, 60, 200), 1.5), ("spare, switched", (30, 150, 60), 1.5),
         ("register gate", (210, 30, 30), 3), ("canceller gate", (0, 0, 0), 4)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gate-master", default="sg13g2_slgcp_1")
    parser.add_argument("--canceller-gate", default=r"^u_clock_gate[./]")
    parser.add_argument("--spare-pattern", default=r"lp_spare_")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(784.48, 191.34), help="macro width and height, um")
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

    marked = {kind: [] for kind, _, _ in KINDS}
    for name, component in design["components"].items():
        master = component["master"]
        if not component["place"] or master.startswith("sg13g2_fill"):
            continue
        x, y, _ = component["place"]
        if master.startswith("RM_"):
            box(x, y, x + round(args.macro_size[0] * units), y + round(args.macro_size[1] * units), MACRO)
            continue
        row, column = int((y1 - y) * scale), int((x - x0) * scale)
        if 0 <= row < height and 0 <= column < args.width:
            pixels[row][column] = list(CELL)
        plain = name.replace("\\", "")
        if master == args.gate_master:
            kind = "canceller gate" if re.search(args.canceller_gate, plain) else "register gate"
            marked[kind].append((x, y))
        elif re.search(args.spare_pattern, plain):
            marked["spare, switched" if plain.startswith("u_canceller") else "spare, band"].append((x, y))

    for kind, colour, size in KINDS:
        half = size / scale
        for x, y in marked[kind]:
            box(x - half, y - half, x + half, y + half, colour)

    write_png(args.output, args.width, height, [[value for pixel in row for value in pixel] for row in pixels])
    print("lp picture: " + ", ".join(f"{len(marked[kind])} {kind}" for kind, _, _ in KINDS) + f", {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
