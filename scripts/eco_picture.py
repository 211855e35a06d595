#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py - close-up of an ECO's cells and rerouted nets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_lef  # noqa: E402

# ----------------------------------------------------------------------------
# Style
# ----------------------------------------------------------------------------

NET_COLOURS = [0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD,
               0x8C564B, 0xE377C2, 0x17BECF, 0xBCBD22, 0x000080,
               0x00A087, 0x7F3C00]
BACKGROUND  = "#ffffff"
CELL        = 0xC8C8C8
OTHER_WIRE  = 0xF0F0F0
MARKED      = 0x202020
MARKED_FILL = 0xFFF3B0
LABEL_BOX   = 0xFFFFFF
WIRE_WIDTH  = 600
KEPT_WIDTH  = 150
VIA_SIZE    = 700
LEGEND_PX   = 420
RESOLUTION  = 0.8
CHAR_PX     = 8
TEXT_PX     = 12

ORIENT = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
TOKEN = re.compile(r"\( [^)]* \)|\S+")


def fail(message):
    sys.exit(f"eco_picture: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_plan(path):
    moves = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            fail(f"{path}:{number}: expected instance, pin, from and to, got {line!r}")
        moves.append(tuple(fields))
    if not moves:
        fail(f"{path} holds no connection")
    return moves


def read_layer_widths(paths):
    widths = {}
    for path in paths:
        for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(path).read(), re.S | re.M):
            if re.search(r"TYPE ROUTING", body):
                widths[name] = round(float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1)) * 1000)
    return widths


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        fail(f"no {name} section in the DEF")
    return match.group(1)


def parse_routes(body):
    # DEF routing: a statement per ROUTED or NEW, "*" repeats the previous
    # coordinate, a RECT is relative to the last point, a name is a via.
    wires, vias, rects = [], [], []
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", body)[1:]:
        statement = statement.split(" + ")[0]
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    fail(f"unparsed routing point {token}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if last is not None and (x, y) != last:
                    wires.append((layer, last, (x, y)))
                last = (x, y)
            elif token == "RECT":
                index += 1
                left, bottom, right, top = [int(v) for v in tokens[index][1:-1].split()]
                rects.append((layer, (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)))
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token in ("TAPER", "VIRTUAL"):
                pass
            else:
                vias.append((token, last))
            index += 1
    return wires, vias, rects


def read_design(path):
    text = open(path).read()
    design = {}
    components = {}
    for name, master, orient_x, orient_y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS"), re.M):
        components[name.replace("\\", "")] = (master, int(orient_x), int(orient_y), orient)
    design["components"] = components
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head, _, routing = rest.partition("+ ROUTED")
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name.replace("\\", "")] = {"pins": pins, "routing": "+ ROUTED" + routing if routing else ""}
    design["nets"] = nets
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def placement(component, masters):
    master, x, y, orient = component
    width, height = [round(v * 1000) for v in masters[master]["size"]]
    rotation = db.Trans(ORIENT[orient], False, 0, 0)
    box = rotation * db.Box(0, 0, width, height)
    return db.Trans(x - box.left, y - box.bottom) * rotation, db.Box(0, 0, width, height)


def segment_key(wire):
    layer, start, end = wire
    return layer, min(start, end), max(start, end)


def wire_shape(wire, width):
    _, start, end = wire
    return db.Path([db.Point(*start), db.Point(*end)], width, width // 2, width // 2)


def aligned(string, place, horizontal, vertical):
    text = db.Text(string, place)
    text.halign = horizontal
    text.valign = vertical
    return text


def net_extent(routes):
    box = db.Box()
    wires, vias, rects = routes
    for _, start, end in wires:
        box += db.Box(db.Point(*start), db.Point(*end))
    for _, point in vias:
        box += db.Point(*point)
    for _, (left, bottom, right, top) in rects:
        box += db.Box(left, bottom, right, top)
    return box


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Close-up of an ECO's cells with its routed nets in colour.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the ECO")
    parser.add_argument("--plan", required=True, help="instance, pin, from-net and to-net per line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--start", help="layout before the ECO, whose removed wires are drawn dashed")
    parser.add_argument("--mark", action="append", default=[], help="further instance to outline and label")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="largest distance in um that the window extends beyond the marked cells")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    moves = read_plan(args.plan)
    net_names = []
    for _, _, old, new in moves:
        for name in (old, new):
            if name != "-" and name not in net_names:
                net_names.append(name)
    if len(net_names) > len(NET_COLOURS):
        fail(f"{len(net_names)} nets but only {len(NET_COLOURS)} colours")
    instances = []
    for instance, *_ in moves:
        if instance not in instances:
            instances.append(instance)
    instances += [name for name in args.mark if name not in instances]

    masters = read_lef(args.lef)
    widths = read_layer_widths(args.lef)
    design = read_design(args.def_file)

    # Plan against the layout
    for name in instances:
        if name not in design["components"]:
            fail(f"instance {name} is not placed in {args.def_file}")
    routes = {}
    for name in net_names:
        if name not in design["nets"]:
            fail(f"net {name} of the plan is not in {args.def_file}")
        routes[name] = parse_routes(design["nets"][name]["routing"])
        if not routes[name][0] and not routes[name][1]:
            fail(f"net {name} has no wiring in {args.def_file}")
    for instance, pin, _, new in moves:
        if new != "-" and (instance, pin) not in design["nets"][new]["pins"]:
            fail(f"{instance} {pin} is not on {new} in {args.def_file}")

    # Window around the marked cells, their nets and a margin
    cells = db.Box()
    for name in instances:
        transform, outline = placement(design["components"][name], masters)
        cells += transform * outline
    reach = round(args.reach * 1000)
    limit = cells.enlarged(reach, reach)
    window = cells
    clipped = []
    for name in net_names:
        extent = net_extent(routes[name])
        if limit.contains(extent.p1) and limit.contains(extent.p2):
            window += extent
        else:
            clipped.append(name)
    margin = round(0.04 * max(window.width(), window.height()))
    window = window.enlarged(margin, margin)
    far = {}
    for name in clipped:
        far[name] = [instance for instance, _ in design["nets"][name]["pins"] if instance in design["components"]
                     and not window.contains(db.Point(*design["components"][instance][1:3]))]

    # Wiring kept and removed against the layout before the ECO
    kept, removed = {}, {}
    if args.start:
        before = read_design(args.start)
        for name in net_names:
            old_wires, old_vias = [], []
            if name in before["nets"]:
                old_wires, old_vias, _ = parse_routes(before["nets"][name]["routing"])
            old_keys = {segment_key(wire) for wire in old_wires}
            new_keys = {segment_key(wire) for wire in routes[name][0]}
            kept[name] = (old_keys & new_keys, set(old_vias) & set(routes[name][1]))
            removed[name] = [wire for wire in old_wires if segment_key(wire) not in new_keys]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ECO")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = len(layers) + 1
            layout.layer(layers[key], 0, key)
        return top.shapes(layout.layer(layers[key], 0))

    # Other nets, faint
    ecos = set(net_names)
    for name, net in design["nets"].items():
        if name in ecos or not net["routing"]:
            continue
        wires, _, _ = parse_routes(net["routing"])
        for wire in wires:
            if window.touches(db.Box(db.Point(*wire[1]), db.Point(*wire[2]))):
                layer("other").insert(wire_shape(wire, widths.get(wire[0], 200)))

    # Cells in the window
    for name, component in design["components"].items():
        if component[0].startswith("sg13g2_fill") or component[0] not in masters:
            continue
        if not window.touches(db.Box(component[1], component[2], component[1] + 1, component[2] + 1)):
            continue
        transform, outline = placement(component, masters)
        layer("cells").insert(transform * outline)

    # Routed nets of the ECO with their pins
    for name in net_names:
        wires, vias, rects = routes[name]
        kept_wires, kept_vias = kept.get(name, (set(), set()))
        shapes = layer("net " + name)
        for wire in wires:
            if segment_key(wire) in kept_wires:
                shapes.insert(wire_shape(wire, KEPT_WIDTH))
            else:
                shapes.insert(wire_shape(wire, max(WIRE_WIDTH, widths.get(wire[0], 200))))
        for via in vias:
            half = (KEPT_WIDTH if via in kept_vias else VIA_SIZE) // 2
            x, y = via[1]
            shapes.insert(db.Box(x - half, y - half, x + half, y + half))
        for _, (left, bottom, right, top_edge) in rects:
            shapes.insert(db.Box(left, bottom, right, top_edge))
        for instance, pin in design["nets"][name]["pins"]:
            if instance == "PIN" or instance not in design["components"]:
                continue
            component = design["components"][instance]
            transform, _ = placement(component, masters)
            for rect in masters[component[0]]["pins"].get(pin, (None, None, []))[2]:
                left, bottom, right, top_edge = [round(v * 1000) for v in rect]
                layer("pins " + name).insert(transform * db.Box(left, bottom, right, top_edge))
        if name in removed:
            for wire in removed[name]:
                layer("removed " + name).insert(wire_shape(wire, 0))

    # Marked cells and their labels
    scale = (args.width - LEGEND_PX) / window.width()
    height = round(window.height() * scale)

    def label(text, x, y, right=False):
        width = round((len(text) * CHAR_PX + 6) / scale)
        box = db.Box(0, 0, width, round((TEXT_PX + 4) / scale)).moved(x - width if right else x, y)
        layer("label boxes").insert(box)
        layer("labels").insert(db.Text(text, db.Trans(box.left + round(3 / scale), box.bottom + round(2 / scale))))

    for name in instances:
        transform, outline = placement(design["components"][name], masters)
        box = transform * outline
        layer("marked").insert(box)
        layer("outlines").insert(box)
        label(name, box.left, box.top + round(3 / scale))

    # Clipped nets named where they leave the window
    for name in clipped:
        target = ", ".join(far[name]) or "its far end"
        for _, start, end in routes[name][0]:
            segment = db.Box(db.Point(*start), db.Point(*end))
            above = segment.top + round(8 / scale)
            if segment.height() == 0 and segment.left < window.right < segment.right:
                label(f"{name} to {target} at x = {segment.right / 1000:.1f} um",
                      window.right - round(4 / scale), above, right=True)
            elif segment.height() == 0 and segment.left < window.left < segment.right:
                label(f"{name} to {target} at x = {segment.left / 1000:.1f} um", window.left + round(4 / scale), above)
            elif segment.width() == 0 and segment.bottom < window.top < segment.top:
                label(f"{name} to {target} at y = {segment.top / 1000:.1f} um",
                      segment.left + round(8 / scale), window.top - round((TEXT_PX + 8) / scale))
            elif segment.width() == 0 and segment.bottom < window.bottom < segment.top:
                label(f"{name} to {target} at y = {segment.bottom / 1000:.1f} um",
                      segment.left + round(8 / scale), window.bottom + round(4 / scale))

    # Legend panel to the right of the window
    panel = db.Box(window.right, window.bottom, window.right + round(LEGEND_PX / scale), window.top)
    layer("panel").insert(panel)
    layer("frame").insert(window)
    pitch = round(24 / scale)
    column = window.right + round(24 / scale)
    swatch = round(36 / scale)
    text_column = column + swatch + round(12 / scale)
    row = window.top - round(30 / scale)

    def note(text, indent=column):
        place = db.Trans(indent, row - round(TEXT_PX / 2 / scale))
        layer("labels").insert(aligned(text, place, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))

    def key(name, shape):
        layer("key " + name).insert(shape.moved(column, row - round(TEXT_PX / 2 / scale)))

    note(args.def_file)
    row -= pitch
    note(f"x {window.left / 1000:.1f} to {window.right / 1000:.1f} um, "
         f"y {window.bottom / 1000:.1f} to {window.top / 1000:.1f} um")
    row -= 2 * pitch
    note("Nets routed by the ECO")
    row -= pitch
    bar = db.Box(0, -round(5 / scale), swatch, round(5 / scale))
    for name in net_names:
        key("net " + name, bar)
        note(name, text_column)
        row -= pitch
    row -= pitch
    if args.start:
        key("added", db.Box(0, -round(WIRE_WIDTH / 2), swatch, round(WIRE_WIDTH / 2)))
        note("wire added by the ECO", text_column)
        row -= pitch
        key("added", db.Box(0, -round(KEPT_WIDTH / 2), swatch, round(KEPT_WIDTH / 2)))
        note("wire kept from " + args.start, text_column)
        row -= pitch
        key("removed", db.Path([db.Point(0, 0), db.Point(swatch, 0)], 0))
        note("wire removed from " + args.start, text_column)
        row -= pitch
    key("marked", db.Box(0, -round(8 / scale), swatch, round(8 / scale)))
    note("cell of the plan or marked", text_column)
    row -= pitch
    key("cells", db.Box(0, -round(8 / scale), swatch, round(8 / scale)))
    note("other cell", text_column)
    row -= pitch
    key("other", bar)
    note("other net", text_column)
    if clipped:
        row -= pitch
    for name in clipped:
        row -= pitch
        note(f"{name} is clipped, far pins: {', '.join(far[name]) or 'none'}")
    row -= 2 * pitch
    key("scale", db.Box(0, -round(2 / scale), 10000, round(2 / scale)))
    note("10 um", column + 10000 + round(12 / scale))

    # Drawing order and style
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(key, colour, fill=True, frame=None, width=1, style=0):
        if key not in layers:
            return
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[key]}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        properties.line_style = style
        properties.name = key
        view.insert_layer(view.end_layers(), properties)

    for prefix in ("", "key "):
        if prefix:
            show("panel", 0xFFFFFF)
            show("frame", 0x000000, fill=False)
            show("key scale", 0x000000)
        show(prefix + "other", OTHER_WIRE)
        show(prefix + "cells", CELL, fill=False)
        show(prefix + "marked", MARKED_FILL, frame=MARKED)
        if prefix:
            show("key added", 0x404040)
            show("key removed", 0x404040, fill=False, width=2, style=2)
        for number, name in enumerate(net_names):
            colour = NET_COLOURS[number]
            show(prefix + "removed " + name, colour, fill=False, width=2, style=2)
            show(prefix + "net " + name, colour)
            show(prefix + "pins " + name, colour, frame=0x000000)
    show("outlines", MARKED, fill=False, width=3)
    show("label boxes", LABEL_BOX, frame=0x808080)
    # Texts take the text colour, but the view marks each text origin in
    # the layer colour, so the layer is white to hide those dots.
    show("labels", 0xFFFFFF, fill=False)
    view.max_hier()

    area = db.DBox(window.left / 1000, window.bottom / 1000,
                   (window.right + LEGEND_PX / scale) / 1000, window.top / 1000)
    if os.path.exists(args.output):
        os.remove(args.output)
    view.save_image_with_options(args.output, args.width, height, 0, 1, RESOLUTION, area, False)
    if not os.path.exists(args.output):
        fail(f"no picture written to {args.output}")
    print(f"eco picture: {len(net_names)} nets, {len(instances)} cells, window "
          f"({window.left / 1000:.1f}, {window.bottom / 1000:.1f}) to ({window.right / 1000:.1f}, "
          f"{window.top / 1000:.1f}) um, {args.output}")
    for name in clipped:
        print(f"eco picture: {name} clipped, pins outside the window: {', '.join(far[name]) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
