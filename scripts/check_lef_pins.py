#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef_pins.py - LEF abstract held to the routed layout
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

import klayout.db as db

from floorplan_check import read_lef

ORIENT = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
          "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
SHAPE = r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures += 1
            print(message)
        return condition


# Layer map: pin and label datatypes of each routing layer
def read_map(path):
    pins, labels, routing = {}, {}, set()
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
            continue
        name, purposes, number, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "NAME" and purposes[0].endswith("/PIN"):
            labels[purposes[0].split("/")[0]] = (number, datatype)
        elif "NET" in purposes:
            routing.add(name)
        elif set(purposes) <= {"PIN", "LEFPIN"}:
            pins[name] = (number, datatype)
    return pins, labels, routing


# LEF: one macro, its pins and obstructions in microns
def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M)
    if not macro:
        return None
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M)
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", macro.group(2), re.M)
    abstract = {"name": macro.group(1), "size": size and (float(size.group(1)), float(size.group(2))),
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "pins": {}, "obs": None, "polygons": []}
    pin, shapes, layer = None, None, None
    statements = [part.split() for line in macro.group(2).splitlines() for part in line.split(";") if part.strip()]
    for fields in statements:
        key = fields[0]
        if key == "PIN" and pin is None and shapes is None:
            pin = fields[1]
            abstract["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
            shapes = abstract["pins"][pin]["shapes"]
        elif key == "END" and pin is not None and fields[1:] == [pin]:
            pin, shapes = None, None
        elif key == "OBS":
            abstract["obs"] = {}
            shapes = "obs"
        elif key == "END" and shapes == "obs" and len(fields) == 1:
            shapes = None
        elif key in ("DIRECTION", "USE") and pin is not None:
            abstract["pins"][pin][key.lower()] = fields[1]
        elif key == "LAYER" and shapes is not None:
            layer = fields[1]
        elif key == "RECT" and shapes is not None:
            box = tuple(float(v) for v in fields[-4:])
            if shapes == "obs":
                abstract["obs"].setdefault(layer, []).append(box)
            else:
                shapes.append((layer, box))
        elif key == "POLYGON" and shapes is not None:
            abstract["polygons"].append(pin or "OBS")
    return abstract


# DEF: die, pins in die coordinates, macro placements, layers in use
def read_layout(path):
    text = open(path).read()

    def section(name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match and match.group(1)

    layout = {"name": re.search(r"^DESIGN (\S+) ;", text, re.M).group(1),
              "units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)),
              "die": [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()],
              "sections": {name: section(name) for name in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS")}}
    pins = {}
    for entry in (layout["sections"]["PINS"] or "").split(";"):
        head = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pin = {"direction": direction.group(1) if direction else "INPUT", "use": use.group(1) if use else "SIGNAL",
               "shapes": [], "unread": bool(re.search(r"\+ (POLYGON|VIA) ", entry))}
        for port in re.split(r"\+ PORT\b", entry):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            for layer, *corners in re.findall(SHAPE, port):
                if not place:
                    pin["unread"] = True
                    continue
                move = db.Trans(int(place.group(1)), int(place.group(2))) * ORIENT[place.group(3)]
                box = db.Box(*[int(v) for v in corners]).transformed(move)
                pin["shapes"].append((layer, (box.left, box.bottom, box.right, box.top)))
        pins[head.group(1).replace("\\", "")] = pin
    layout["pins"] = pins
    layout["components"] = [match.groups() for entry in (layout["sections"]["COMPONENTS"] or "").split(";")
                            if (match := re.search(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                                   entry, re.S))]
    wiring = (layout["sections"]["NETS"] or "") + (layout["sections"]["SPECIALNETS"] or "")
    layout["layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", wiring))
    return layout


def text(box, units):
    return "(" + " ".join(f"{v / units:g}" for v in box) + ")"


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Hold the LEF abstract to the routed DEF and the GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", default=os.path.join(platform, "sg13g2.map"))
    parser.add_argument("--macro-lef", action="append", help="LEF of the SRAM macros (default: the platform's)")
    args = parser.parse_args()
    macro_lefs = args.macro_lef or sorted(glob.glob(os.path.join(platform, "lef", "RM_*.lef")))

    # Inputs
    try:
        pin_layers, label_layers, routing = read_map(args.map)
        abstract = read_abstract(args.lef)
        layout = read_layout(args.def_file)
        macro_sizes = {name: master["size"] for name, master in read_lef(macro_lefs).items() if master["class"] == "BLOCK"}
        gds = db.Layout()
        gds.read(args.gds)
    except (OSError, AttributeError, RuntimeError) as error:
        print(f"FAIL lef pins: input not read: {error}")
        return 1
    top = gds.cell(layout["name"])
    missing = [name for name, found in (("LEF MACRO", abstract), ("LEF SIZE", abstract and abstract["size"]),
                                        ("LEF OBS", abstract and abstract["obs"] is not None), ("map pin layers", pin_layers),
                                        ("DEF PINS", layout["sections"]["PINS"]), ("SRAM macro LEF", macro_sizes),
                                        ("DEF COMPONENTS", layout["sections"]["COMPONENTS"]),
                                        (f"GDS cell {layout['name']}", top)) if not found]
    if missing:
        print("FAIL lef pins: missing " + ", ".join(missing))
        return 1

    check = Check()
    units = layout["units"]
    die = layout["die"]
    origin = [die[0] + round(abstract["origin"][0] * units), die[1] + round(abstract["origin"][1] * units)]
    placed = lambda box: tuple(round(v * units) + origin[i % 2] for i, v in enumerate(box))
    listing = lambda shapes: " ".join(f"{layer} {text(box, units)}" for layer, box in shapes) or "no other shape"

    # ------------------------------------------------------------------------
    # Size and pins against the DEF
    # ------------------------------------------------------------------------
    size = tuple(round(v * units) for v in abstract["size"])
    check.expect(abstract["name"] == layout["name"], f"LEF macro {abstract['name']}, DEF design {layout['name']}")
    check.expect(size == (die[2] - die[0], die[3] - die[1]),
                 f"LEF SIZE {abstract['size'][0]:g} x {abstract['size'][1]:g} um, DEF die {text(die, units)}")
    check.expect(not abstract["polygons"], f"LEF polygons not checked: {' '.join(abstract['polygons'][:5])}")
    lef_pins, def_pins = abstract["pins"], layout["pins"]
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    check.expect(supplies, "DEF has no supply pin")
    for name, pin in sorted(def_pins.items()):
        check.expect(not pin["unread"], f"pin {name}: DEF shape without a placement, or a polygon or via")
        if not check.expect(name in lef_pins, f"pin {name}: in the DEF, missing from the LEF"):
            continue
        lef_pin = lef_pins[name]
        for key in ("direction", "use"):
            check.expect(lef_pin[key] == pin[key], f"pin {name}: {key} {lef_pin[key]} in the LEF, {pin[key]} in the DEF")
        lef_shapes = sorted((layer, placed(box)) for layer, box in lef_pin["shapes"])
        def_shapes = sorted(pin["shapes"])
        only_lef = [shape for shape in lef_shapes if shape not in def_shapes]
        only_def = [shape for shape in def_shapes if shape not in lef_shapes]
        check.expect(def_shapes and not only_lef and not only_def,
                     f"pin {name}: LEF has {listing(only_lef)}, DEF has {listing(only_def)}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        check.expect(False, f"pin {name}: in the LEF, missing from the DEF")

    # ------------------------------------------------------------------------
    # Pin shapes and labels in the GDS
    # ------------------------------------------------------------------------
    scale = 1.0 / (units * gds.dbu)
    shapes, labels = {}, {}
    pin_shapes = [shape for pin in def_pins.values() for shape in pin["shapes"]]
    for layer in {layer for layer, box in pin_shapes}:
        if not check.expect(layer in pin_layers and layer in label_layers, f"layer {layer}: no pin or label datatype in the map"):
            continue
        index = gds.find_layer(*pin_layers[layer])
        shapes[layer] = db.Region(top.shapes(index)) if index is not None else db.Region()
        labels[layer] = {}
        index = gds.find_layer(*label_layers[layer])
        for shape in top.shapes(index).each() if index is not None else []:
            if shape.is_text():
                labels[layer].setdefault(shape.text.string, []).append(db.Point(shape.text.x, shape.text.y))
    for name, pin in sorted(def_pins.items()):
        for layer, box in pin["shapes"]:
            if layer not in shapes:
                continue
            area = db.Box(*[round(v * scale) for v in box])
            at = f"pin {name}: {layer} {text(box, units)}"
            check.expect((db.Region(area) - shapes[layer]).is_empty(), f"{at} not on the GDS pin datatype {pin_layers[layer]}")
            check.expect(any(area.contains(point) for point in labels[layer].get(name, [])),
                         f"{at} has no GDS label {name} on {label_layers[layer]}")

    # ------------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------------
    used = (layout["layers"] | {layer for layer, box in pin_shapes}) & routing
    check.expect(used, "no routing layer found in the DEF wiring")
    obs = abstract["obs"]
    for layer in sorted(used):
        check.expect(obs.get(layer), f"LEF has no OBS on {layer}, which the DEF routes on")
    blocked = db.Region([db.Box(*placed(box)) for box in obs.get("Metal5", [])])
    macros = [(name.replace("\\", ""), master, int(x), int(y), orient)
              for name, master, x, y, orient in layout["components"] if master in macro_sizes]
    check.expect(macros, f"no SRAM macro of {' '.join(macro_sizes)} in the DEF")
    for name, master, x, y, orient in macros:
        width, height = [round(v * units) for v in macro_sizes[master]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        area = (x, y, x + width, y + height)
        left = db.Region(db.Box(*area)) - blocked
        check.expect(left.is_empty(), f"macro {name}: {left.area() / units ** 2:.0f} um2 of {text(area, units)} not under Metal5 OBS")

    # Summary
    counts = (f"{len(def_pins)} pins ({', '.join(supplies)} supplies), {len(pin_shapes)} shapes, "
              f"OBS on {len(obs)} layers ({len(used)} routed), {len(macros)} macros")
    if check.failures:
        print(f"FAIL lef pins: {check.failures} failures, {check.passes} checks passed; {counts}")
        return 1
    print(f"PASS lef pins: {check.passes} checks; {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
