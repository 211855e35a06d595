#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# front_end_fill.py - metal fill and Activ filler in the top cell
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

# The kit's largest Activ:filler spacing to a device layer of a cell is
# 1.1 um (AFil.c, to GatPoly and Cont), and every such shape lies inside its
# cell's bounding box, so that box grown by 1.1 um keeps every cell rule.
# PWell:block asks for 1.5 um (AFil.i) and is taken by its own shapes.
ACTIV_FILLER = (1, 22)
FILLER_SPACE = 0.42
PWELL_BLOCK = (46, 21)
PWELL_BLOCK_SPACE = 1.5

# Device layers: Activ, GatPoly, Cont, nSD, pSD, TRANS, NWell, nBuLay and
# PWell:block
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (31, 0), (32, 0), (46, 21)]

# DEF fill shapes: "- LAYER name [+ MASK n] [+ OPC] RECT ( x y ) ( x y ) ;"
FILL_LINE = re.compile(r"^\s*-\s+LAYER\s+(\S+)((?:\s+\+\s+(?:MASK\s+\d+|OPC))*)\s+(RECT|POLYGON)\s+(.*?)\s*;\s*$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_map(path):
    # Layer and datatype of each layer's FILL purpose in the LEF/DEF map
    fill = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and not fields[0].startswith("#") and "FILL" in fields[1].split(","):
                fill[fields[0]] = (int(fields[2]), int(fields[3]))
    return fill


def read_fills(path):
    units = None
    die = None
    shapes = []
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(points) != 2:
                    raise SystemExit(f"{path}:{number}: the die is not a rectangle")
                die = db.Box(db.Point(*points[0]), db.Point(*points[1]))
            elif line.startswith("FILLS "):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END FILLS"):
                inside = False
            elif inside and line.strip():
                match = FILL_LINE.match(line)
                if not match:
                    raise SystemExit(f"{path}:{number}: fill line not understood: {line.strip()}")
                points = [db.Point(int(x), int(y)) for x, y in POINT.findall(match.group(4))]
                if match.group(3) == "RECT":
                    shape = db.Polygon(db.Box(points[0], points[1]))
                else:
                    shape = db.Polygon(points)
                shapes.append((match.group(1), shape))
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    if declared is None:
        raise SystemExit(f"{path}: no FILLS section")
    if declared != len(shapes):
        raise SystemExit(f"{path}: FILLS declares {declared} shapes and holds {len(shapes)}")
    return units, die, shapes


def insert_metal_fill(layout, top, shapes, fill_map, def_units, datatype):
    # DEF coordinates are in 1 / units um; the GDS keeps its own database unit
    scale = db.ICplxTrans(1.0 / (def_units * layout.dbu))
    counts = {}
    for name, shape in shapes:
        if name not in fill_map:
            raise SystemExit(f"no FILL purpose for layer {name} in the map")
        layer, mapped = fill_map[name]
        if mapped != datatype:
            raise SystemExit(f"the map puts {name} fill on datatype {mapped}, not {datatype}")
        top.shapes(layout.layer(layer, mapped)).insert(shape.transformed(scale))
        counts[name] = counts.get(name, 0) + 1
    return counts


def keep_out(layout, top, cell_space, threads):
    # Every instance with device layers counts, fill cells and macros too;
    # via cells hold none and are passed over.
    devices = [layout.find_layer(*pair) for pair in DEVICE_LAYERS]
    devices = [index for index in devices if index is not None]
    counted = {}
    boxes = db.Region()
    instances = 0
    for inst in top.each_inst():
        cell = inst.cell
        if cell.cell_index() not in counted:
            counted[cell.cell_index()] = any(not cell.bbox(index).empty() for index in devices)
        if counted[cell.cell_index()]:
            boxes.insert(inst.bbox())
            instances += inst.size()
    region = boxes.merged().sized(round(cell_space / layout.dbu))

    store = db.DeepShapeStore()
    store.threads = threads
    block = layout.find_layer(*PWELL_BLOCK)
    if block is not None:
        shapes = db.Region(top.begin_shapes_rec(block), store)
        region += db.Region(list(shapes.sized(round(PWELL_BLOCK_SPACE / layout.dbu)).each()))

    # Device shapes of the top cell itself, such as an earlier filler
    for index in devices:
        region += db.Region(top.shapes(index)).sized(round(cell_space / layout.dbu))
    return region.merged(), instances


def fill(region, sizes, space, dbu):
    # Largest squares first, each size on the parts that the last left over,
    # and at least the filler spacing from the squares placed before
    work = db.Layout()
    work.dbu = dbu
    top = work.create_cell("FILL")
    layer = work.layer(*ACTIV_FILLER)
    gap = round(space / dbu)
    for size in sizes:
        side = round(size / dbu)
        square = db.Box(0, 0, side, side)
        cell = work.create_cell(f"SQUARE_{side}")
        cell.shapes(layer).insert(square)
        remaining = db.Region()
        top.fill_region(region, cell.cell_index(), square, db.Vector(side + gap, 0), db.Vector(0, side + gap),
                        None, remaining, db.Vector(gap, gap), None)
        region = remaining
    work.update()
    squares = db.Region(top.begin_shapes_rec(layer))
    return [box for box in (polygon.bbox() for polygon in squares.each())]


def main():
    parser = argparse.ArgumentParser(description="Add the DEF's metal fill and Activ filler to a streamed GDS")
    parser.add_argument("--gds", required=True, help="GDS streamed from the DEF without its FILLS")
    parser.add_argument("--fill-def", required=True, help="the filled DEF")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--datatype", type=int, default=22, help="datatype of fill that the DRC deck reads")
    parser.add_argument("--margin", type=float, default=1.0, help="filler margin from the die edge, um")
    parser.add_argument("--cell-space", type=float, default=1.1, help="filler space to a cell's bounding box, um")
    parser.add_argument("--sizes", type=float, nargs="+", default=[5.0, 4.0, 3.0, 2.5, 2.0, 1.5, 1.0],
                        help="filler square sides, um, largest first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if max(args.sizes) > 5.0 or min(args.sizes) < 1.0:
        sys.exit("filler squares must be 1 to 5 um wide (AFil.a, AFil.a1)")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    fill_map = read_map(args.map)
    for number, datatype in sorted(set(fill_map.values()) | {ACTIV_FILLER}):
        index = layout.find_layer(number, datatype)
        if index is not None and not top.shapes(index).is_empty():
            sys.exit(f"the top cell of {args.gds} already holds fill on {number}/{datatype}")

    # Metal fill of the DEF
    def_units, die, shapes = read_fills(args.fill_def)
    counts = insert_metal_fill(layout, top, shapes, fill_map, def_units, args.datatype)
    if not counts:
        sys.exit(f"{args.fill_def} holds no fill")
    for name, count in counts.items():
        print(f"front-end fill: {count} {name} fill shapes from the DEF on datatype {args.datatype}")

    # Activ filler outside every cell
    scale = db.ICplxTrans(1.0 / (def_units * layout.dbu))
    outline = die.transformed(scale).enlarged(-round(args.margin / layout.dbu), -round(args.margin / layout.dbu))
    blocked, instances = keep_out(layout, top, args.cell_space, args.threads)
    free = db.Region(outline) - blocked
    squares = fill(free, args.sizes, FILLER_SPACE, layout.dbu)
    filler = top.shapes(layout.layer(*ACTIV_FILLER))
    for box in squares:
        filler.insert(box)
    area = sum(box.area() for box in squares) * layout.dbu ** 2
    print(f"front-end fill: {instances} cell instances kept {args.cell_space} um clear, "
          f"{free.area() * layout.dbu ** 2:.0f} um2 free")
    print(f"front-end fill: {len(squares)} Activ filler squares, {area:.0f} um2")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"front-end fill: written to {args.output}")


if __name__ == "__main__":
    main()
