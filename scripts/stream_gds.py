#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream_gds.py - GDS of the routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# Metal layers of the kit: drawing datatype 0, pin datatype 2
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2


def read_def(path, technology, map_file, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology names its map and LEFs relative to the DEF's folder,
    # which would lose every via with only a warning: give full paths.
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def replace_cell_views(layout, top, gds_files):
    # The LEF abstracts of cells and macros are emptied and filled from the
    # kit's GDS, which merges into cells of the same name. Via cells stay.
    abstracts = [layout.cell(index).name for index in top.called_cells()
                 if not layout.cell(index).name.startswith("VIA_")]
    for name in abstracts:
        layout.cell(name).clear()
    for path in gds_files:
        layout.read(path)
    empty = [name for name in abstracts if layout.cell(name).bbox().empty()]
    return abstracts, empty


def pin_datatypes(layout, top):
    # Every top-level pin shape on both the pin and the drawing datatype,
    # which the LVS and DRC decks read
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING)
        region = db.Region(top.shapes(pins))
        present = db.Region(top.shapes(drawing))
        missing = region - present
        if not missing.is_empty():
            top.shapes(drawing).insert(missing)
            copied += missing.count()
    return copied


def count_pins(layout, top):
    counts = {}
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN)
        labels = layout.find_layer(number, 25)
        shapes = 0 if pins is None else top.shapes(pins).size()
        texts = 0 if labels is None else top.shapes(labels).size()
        if shapes or texts:
            counts[name] = (shapes, texts)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell and SRAM layouts into one GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.technology, args.map, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    abstracts, empty = replace_cell_views(layout, top, args.gds)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout in the GDS files, such as {', '.join(empty[:5])}")

    copied = pin_datatypes(layout, top)

    # Only the design's own tree goes out, without the GDS files' other cells
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    # Without header dates the same DEF streams to the same bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    output.write(args.output, options)

    pins = ", ".join(f"{name} {shapes} pins {texts} labels" for name, (shapes, texts) in count_pins(output, output.cell(args.top)).items())
    print(f"stream: {len(abstracts)} cells from GDS, {copied} pin shapes copied to drawing, {pins}")
    print(f"stream: {output.cells()} cells written to {args.output}")


if __name__ == "__main__":
    main()
