#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_table.py - layer density of a GDS, global and by window
# ----------------------------------------------------------------------------

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# Layer, the shapes that count (layer, datatype, sign) and the kit's bounds
# in percent: global minimum and maximum, window minimum and maximum
LAYERS = [
    ("Activ",     [(1, 0, 1), (1, 22, 1), (1, 20, 1)],     (35, 55, 25, 65)),
    ("GatPoly",   [(5, 0, 1), (5, 22, 1)],                 (15, None, None, None)),
    ("Metal1",    [(8, 0, 1), (8, 22, 1), (8, 24, -1)],    (35, 60, 25, 75)),
    ("Metal2",    [(10, 0, 1), (10, 22, 1), (10, 24, -1)], (35, 60, 25, 75)),
    ("Metal3",    [(30, 0, 1), (30, 22, 1), (30, 24, -1)], (35, 60, 25, 75)),
    ("Metal4",    [(50, 0, 1), (50, 22, 1), (50, 24, -1)], (35, 60, 25, 75)),
    ("Metal5",    [(67, 0, 1), (67, 22, 1), (67, 24, -1)], (35, 60, 25, 75)),
    ("TopMetal1", [(126, 0, 1), (126, 22, 1), (126, 24, -1)], (25, 70, None, None)),
    ("TopMetal2", [(134, 0, 1), (134, 22, 1), (134, 24, -1)], (25, 70, None, None)),
]
FILLER = 22
WINDOW = 800.0
STEP = 400.0


def windows(width, height):
    # The deck's windows: a grid from the lower left at the step, and one
    # more row and column flush with the top and right edges
    def starts(size):
        count = max(1 + int((size - WINDOW) // STEP), 1)
        first = [index * STEP for index in range(count)]
        if size > WINDOW + (count - 1) * STEP:
            first.append(size - WINDOW)
        return first
    return [(x, y, min(x + WINDOW, width), min(y + WINDOW, height)) for x in starts(width) for y in starts(height)]


def measure(job):
    path, name, parts, boxes = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    areas = []
    fill_area = 0.0
    for box in boxes:
        window = db.Box(*(round(value / dbu) for value in box))
        region = db.Region()
        for layer, datatype, sign in parts:
            index = layout.find_layer(layer, datatype)
            if index is None or sign < 0:
                continue
            region += db.Region(top.begin_shapes_rec_touching(index, window))
        for layer, datatype, sign in parts:
            index = layout.find_layer(layer, datatype)
            if index is not None and sign < 0:
                region -= db.Region(top.begin_shapes_rec_touching(index, window))
        region &= db.Region(window)
        areas.append(region.area() * dbu * dbu)
        index = layout.find_layer(parts[0][0], FILLER)
        if index is not None:
            fill = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
            fill_area += fill.area() * dbu * dbu
    return name, areas, fill_area


def main():
    parser = argparse.ArgumentParser(description="Density of each layer that the kit's density rules judge")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    box = layout.top_cell().dbbox()
    width, height = box.width(), box.height()
    if box.left != 0 or box.bottom != 0:
        sys.exit(f"density_table: the top cell's box {box} does not start at the origin")
    die = width * height
    window_boxes = windows(width, height)

    # Cut lines of every window, so that each piece is measured once
    xs = sorted({value for w in window_boxes for value in (w[0], w[2])})
    ys = sorted({value for w in window_boxes for value in (w[1], w[3])})
    pieces = [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]

    jobs = [(args.gds, name, parts, pieces) for name, parts, _ in LAYERS]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = {name: (areas, fill) for name, areas, fill in pool.map(measure, jobs)}

    print(f"Die {width:.2f} x {height:.2f} um, {die:,.0f} um2; {len(window_boxes)} windows of "
          f"{WINDOW:.0f} um at a step of {STEP:.0f} um.")
    print()
    rule = "=========  ========  ======  =============  ========  ========  ============  ============"
    print(rule)
    print("layer      global %  bounds  fill um2       window %  window %  worst window  bounds")
    print("                                            lowest    highest   (lower left)")
    print(rule)
    failed = []
    for name, _, bounds in LAYERS:
        areas, fill = results[name]
        total = sum(areas)
        share = 100.0 * total / die
        density = []
        for w in window_boxes:
            inside = sum(a for p, a in zip(pieces, areas)
                         if p[0] >= w[0] and p[2] <= w[2] and p[1] >= w[1] and p[3] <= w[3])
            density.append((100.0 * inside / ((w[2] - w[0]) * (w[3] - w[1])), w))
        low, high = min(density), max(density)
        global_min, global_max, window_min, window_max = bounds
        worst = low if window_min is not None else high
        text = lambda lo, hi: f"{lo if lo is not None else '':>2}-{hi if hi is not None else '':<3}"
        print(f"{name:9s}  {share:8.2f}  {text(global_min, global_max):6s}  {fill:13,.0f}  {low[0]:8.2f}  "
              f"{high[0]:8.2f}  {worst[1][0]:5.0f},{worst[1][1]:5.0f}   "
              f"{text(window_min, window_max) if window_min is not None else '':12s}")
        if global_min is not None and share < global_min or global_max is not None and share > global_max:
            failed.append(f"{name} global {share:.2f}%")
        if window_min is not None and (low[0] < window_min or high[0] > window_max):
            failed.append(f"{name} window {low[0]:.2f} to {high[0]:.2f}%")
    print(rule)
    print()
    print("outside the bounds: " + (", ".join(failed) if failed else "none"))


if __name__ == "__main__":
    main()
