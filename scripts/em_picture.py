#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# em_picture.py - map of a supply net's current-density ratio
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

from ir_picture import colour

COLUMNS    = ["net", "kind", "layer", "x0", "y0", "x1", "y1", "current_ma", "limit_ma", "ratio", "source"]
BIN_UM     = 10.0
DECADES    = 4
STEPS      = 4
LEVELS     = DECADES * STEPS
OVER       = 0x800080
LEGEND_PX  = 440
RESOLUTION = 0.8
CHAR_PX    = 8
TEXT_PX    = 12


def read_items(path, net):
    if not os.path.isfile(path):
        sys.exit(f"em_picture: {path}: no such file")
    items = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            sys.exit(f"em_picture: {path}: the header is not {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(value) for value in row[3:10]]
            except ValueError:
                values = []
            # A via has one place, with x0 = x1 and y0 = y1
            if (len(row) != len(COLUMNS) or len(values) != 7 or row[1] not in ("wire", "via")
                    or row[10] not in ("solver", "signoff")
                    or not all(map(math.isfinite, values)) or values[-1] < 0
                    or (row[1] == "via" and values[0:2] != values[2:4])):
                sys.exit(f"em_picture: {path} line {number}: cannot read {' '.join(row)!r}")
            if row[0] == net:
                items.append((row[1], row[2], *values))
    if not items:
        sys.exit(f"em_picture: {path}: no piece of net {net}")
    return items


def level(ratio):
    # Quarter decades from 0.0001, with a last level for 1 or more
    return LEVELS if ratio >= 1.0 else min(LEVELS - 1, int((math.log10(max(ratio, 10 ** -DECADES)) + DECADES) * STEPS))


def main():
    parser = argparse.ArgumentParser(description="Draw one net's current over its limit, binned over the die.")
    parser.add_argument("--items", required=True, help="TSV of judged pieces")
    parser.add_argument("--net", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--title")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    items = read_items(args.items, args.net)
    die_width, die_height = args.die
    columns, rows = max(1, round(die_width / BIN_UM)), max(1, round(die_height / BIN_UM))
    step_x, step_y = die_width / columns, die_height / rows

    # Highest ratio of each bin
    worst = {}
    for kind, layer, x0, y0, x1, y1, *_, ratio in items:
        if min(x0, y0, x1, y1) < 0 or max(x0, x1) > die_width or max(y0, y1) > die_height:
            sys.exit(f"em_picture: {kind} {layer} at ({x0:.3f}, {y0:.3f}) is off the {die_width} x {die_height} um die")
        left, right = (min(int(x / step_x), columns - 1) for x in sorted((x0, x1)))
        bottom, upper = (min(int(y / step_y), rows - 1) for y in sorted((y0, y1)))
        for column in range(left, right + 1):
            for row in range(bottom, upper + 1):
                worst[column, row] = max(worst.get((column, row), 0.0), ratio)
    kind, layer, x0, y0, x1, y1, current, limit, ratio = max(items, key=lambda item: item[-1])
    where = f"({x0:.3f}, {y0:.3f})" + ("" if kind == "via" else f" to ({x1:.3f}, {y1:.3f})")

    layout = db.Layout()
    top = layout.create_cell("EM")
    # Fill, frame, pattern and width.  Texts are white to hide the view's origin dots.
    shades = [int("%02x%02x%02x" % colour(number / (LEVELS - 1)), 16) for number in range(LEVELS)]
    styles = {number: (shade, shade, 0, 1) for number, shade in enumerate(shades)}
    styles.update({LEVELS: (OVER, OVER, 0, 1), "frame": (0, 0, 1, 1), "mark": (0, 0, 1, 3),
                   "label box": (0xFFFFFF, 0x808080, 0, 1), "texts": (0xFFFFFF, 0xFFFFFF, 1, 1)})
    shapes = {key: top.shapes(layout.layer(number + 1, 0)) for number, key in enumerate(styles)}
    for (column, row), value in worst.items():
        shapes[level(value)].insert(db.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y))
    die = db.DBox(0, 0, die_width, die_height)
    shapes["frame"].insert(die)
    scale = (args.width - LEGEND_PX) / die_width

    # Worst piece, with its label kept inside the die
    mark = db.DBox(x0, y0, x1, y1).enlarged(3 * BIN_UM, 3 * BIN_UM) & die
    shapes["mark"].insert(mark)
    label = f"{layer} {kind} {ratio:.3f} at {where}"
    label_width = (len(label) * CHAR_PX + 6) / scale
    label_x = min(max(mark.left, 6 / scale), die_width - label_width - 6 / scale)
    label_y = mark.bottom - (TEXT_PX + 12) / scale
    if label_y < 6 / scale:
        label_y = mark.top + 6 / scale
    shapes["texts"].insert(db.DText(label, label_x + 3 / scale, label_y + 3 / scale))
    shapes["label box"].insert(db.DBox(label_x, label_y, label_x + label_width, label_y + (TEXT_PX + 6) / scale))

    # Legend and colour scale
    column, line, pitch, swatch = die_width + 24 / scale, die_height - 30 / scale, 22 / scale, 14 / scale
    for string in [args.title or f"{args.net} current / limit", f"die {die_width} x {die_height} um",
                   f"{len(items)} pieces in bins of {step_x:.2f} x {step_y:.2f} um", "", f"worst {kind} {layer}",
                   f"ratio {ratio:.3f}, {current:.4f} of {limit:.4f} mA", f"at {where}", "",
                   "white: no piece", "highest ratio in a bin, log scale"]:
        shapes["texts"].insert(db.DText(string, column, line))
        line -= pitch
    for number in range(LEVELS, -1, -1):
        shapes[number].insert(db.DBox(column, line, column + 3 * swatch, line + swatch))
        if number % STEPS == 0:
            name = "1 or more" if number == LEVELS else f"{10.0 ** (number / STEPS - DECADES):g}"
            shapes["texts"].insert(db.DText(name + (" and under" if number == 0 else ""), column + 4 * swatch, line))
        line -= swatch

    view = lay.LayoutView()
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000")):
        view.set_config(name, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (fill, frame, pattern, width) in enumerate(styles.values()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color, properties.frame_color = fill, frame
        properties.dither_pattern, properties.width = pattern, width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    area = db.DBox(0, 0, die_width + LEGEND_PX / scale, die_height)
    view.save_image_with_options(args.output, args.width, round(die_height * scale), 0, 1, RESOLUTION, area, False)
    print(f"em picture: {args.net} worst {kind} {layer} ratio {ratio:.3f} ({current:.4f} of {limit:.4f} mA) "
          f"at {where}, {len(items)} pieces, {args.output}")


if __name__ == "__main__":
    main()
