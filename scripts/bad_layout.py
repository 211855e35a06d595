#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_layout.py - faulty copies of a layout for the own checks
# ----------------------------------------------------------------------------

import argparse
import re
import sys

STRAP = re.compile(r"(?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
FILL = re.compile(r"^(\s*- LAYER TopMetal2 RECT )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)( ;)$", re.M)
PLACED = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+)")


def section_span(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL bad layout: no {name} section")
    return match.start(1), match.end(1)


def units_of(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise SystemExit("FAIL bad layout: no UNITS line")
    return int(match.group(1))


def replace_once(text, span, pattern, change):
    """The text with the first match of pattern inside span rewritten by change."""
    match = pattern.search(text, *span)
    if not match:
        return None, None
    return text[:match.start()] + change(match) + text[match.end():], match


# ============================================================================
# TopMetal2 fill beside a strap
# ============================================================================

# The first TopMetal2 fill shape of FILLS is moved, at its own size, to 1 um
# from the long edge of the first TopMetal2 strap, at the strap's middle, on
# the side away from the other strap of its pair.
def strap_box(match):
    half = int(match.group(1)) // 2
    x0, y0 = int(match.group(2)), int(match.group(3))
    x1 = x0 if match.group(4) == "*" else int(match.group(4))
    y1 = y0 if match.group(5) == "*" else int(match.group(5))
    if y0 == y1:
        return (min(x0, x1), y0 - half, max(x0, x1), y0 + half), "x"
    return (x0 - half, min(y0, y1), x0 + half, max(y0, y1)), "y"


def fill_by_strap(text):
    straps = [strap_box(match) for match in STRAP.finditer(text, *section_span(text, "SPECIALNETS"))]
    if not straps:
        raise SystemExit("FAIL bad layout: no TopMetal2 strap in SPECIALNETS")
    (x0, y0, x1, y1), axis = straps[0]
    units = units_of(text)
    gap = units
    chosen = {}

    def clear(box):
        margin = 5 * units
        return not any(other[0] < box[2] + margin and box[0] - margin < other[2] and
                       other[1] < box[3] + margin and box[1] - margin < other[3] for other, _ in straps[1:])

    def move(match):
        width = int(match.group(4)) - int(match.group(2))
        height = int(match.group(5)) - int(match.group(3))
        if axis == "x":
            left = (x0 + x1) // 2 - width // 2
            sides = [(left, y1 + gap), (left, y0 - gap - height)]
        else:
            bottom = (y0 + y1) // 2 - height // 2
            sides = [(x1 + gap, bottom), (x0 - gap - width, bottom)]
        boxes = [(left, bottom, left + width, bottom + height) for left, bottom in sides]
        box = next((box for box in boxes if clear(box)), boxes[0])
        chosen["box"] = box
        return f"{match.group(1)}( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ){match.group(6)}"

    changed, fill = replace_once(text, section_span(text, "FILLS"), FILL, move)
    if changed is None:
        raise SystemExit("FAIL bad layout: no TopMetal2 fill rectangle in FILLS")
    box = chosen["box"]
    print(f"moved TopMetal2 fill ( {fill.group(2)} {fill.group(3)} ) ( {fill.group(4)} {fill.group(5)} ) "
          f"to ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ), 1 um from the strap ( {x0} {y0} ) ( {x1} {y1} )")
    return changed


# ============================================================================
# Moved component
# ============================================================================

# The first placed component is moved ten sites of 0.48 um to the east
def move_component(text):
    span = section_span(text, "COMPONENTS")
    units = units_of(text)
    step = round(10 * 0.48 * units)
    changed, place = replace_once(text, span, PLACED,
                                  lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}")
    if changed is None:
        raise SystemExit("FAIL bad layout: no placed component")
    name = text[:place.start()].rsplit("\n    - ", 1)[-1].split()[0]
    print(f"moved component {name} by {step / units:g} um from x {int(place.group(2)) / units:g} um")
    return changed


# ============================================================================
# GDS without one pin label
# ============================================================================

def drop_label(gds_in, gds_out, map_path):
    import klayout.db as db
    from check_lef_pins import read_map

    _, labels, _ = read_map(map_path)
    layout = db.Layout()
    layout.read(gds_in)
    top = layout.top_cell()
    for layer in sorted(labels):
        index = layout.find_layer(*labels[layer])
        found = next((shape for shape in top.shapes(index).each() if shape.is_text()), None) if index is not None else None
        if found is None:
            continue
        print(f"removed label {found.text.string} on {layer} {labels[layer]} of {top.name}")
        top.shapes(index).erase(found)
        layout.update()
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(gds_out, options)
        return
    raise SystemExit(f"FAIL bad layout: no pin label in {gds_in}")


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a DEF or GDS.")
    parser.add_argument("fault", choices=["fill-by-strap", "move-component", "drop-label"])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--gds")
    parser.add_argument("--map", help="layer map of the kit, for drop-label")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.fault == "drop-label":
        if not (args.gds and args.map):
            parser.error("drop-label reads --gds and --map")
        drop_label(args.gds, args.output, args.map)
        return 0
    if not args.def_path:
        parser.error(f"{args.fault} reads --def")
    text = open(args.def_path).read()
    changed = fill_by_strap(text) if args.fault == "fill-by-strap" else move_component(text)
    with open(args.output, "w") as handle:
        handle.write(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
