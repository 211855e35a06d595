#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_picture.py - pictures of a filled layout
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom first: source, fill colour, frame colour and whether
# the fill is solid (hatched otherwise).  The overview shows where the fill
# went, the close-up also the cells and the metal beside the fill.
OVERVIEW = [
    ("67/22", 0x9fc5e8, 0x9fc5e8, True),
    ("134/22", 0xf0a020, 0xf0a020, True),
    ("134/0", 0xb01818, 0xb01818, True),
    ("1/22", 0x000000, 0x000000, True),
]
CLOSE_UP = [
    ("189/4", 0xffffff, 0xb0b0b0, False),
    ("1/0", 0xd9ead3, 0xb6d7a8, True),
    ("50/22", 0xb4a7d6, 0x7050a0, False),
    ("67/0", 0x3060c0, 0x3060c0, False),
    ("67/22", 0x9fc5e8, 0x3060c0, False),
    ("134/0", 0xb01818, 0xb01818, False),
    ("134/22", 0xf0a020, 0xc07000, False),
    ("1/22", 0x1d6b2a, 0x1d6b2a, True),
]


def show(view, layers):
    view.clear_layers()
    for source, fill, frame, solid in layers:
        props = lay.LayerPropertiesNode()
        props.source = source
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 0 if solid else 5
        props.width = 1
        view.insert_layer(view.end_layers(), props)


def save(view, box, width, path):
    height = round(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
    print(f"picture: {path}, {width} x {height} pixels, ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um")


def main():
    parser = argparse.ArgumentParser(description="Draw a filled layout and a close-up of one corner")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--corner", type=float, nargs=2, required=True, help="centre of the close-up, um")
    parser.add_argument("--window", type=float, default=80.0, help="side of the close-up, um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--close-up", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    view.max_hier()
    die = view.cellview(0).cell.dbbox()

    show(view, OVERVIEW)
    save(view, die, args.width, args.output)

    half = args.window / 2.0
    x, y = args.corner
    show(view, CLOSE_UP)
    save(view, db.DBox(x - half, y - half, x + half, y + half), args.width, args.close_up)


if __name__ == "__main__":
    main()
