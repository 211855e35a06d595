#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py - placed design held to floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


# Settings
def read_settings(path, values=None):
    """One "set name value" each, on top of the values of earlier files, if any."""
    values = dict(values or {})
    text = open(path).read()
    # Continuation lines joined, braces balanced, then one "set name value" each
    text = re.sub(r"\\\n\s*", " ", text)
    statements = []
    buffer = ""
    for line in text.splitlines():
        buffer = buffer + "\n" + line if buffer else line
        if buffer.count("{") > buffer.count("}"):
            continue
        statements.append(buffer)
        buffer = ""
    for line in statements:
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line, re.S)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        elif value.startswith("$"):
            value = values.get(value[1:], value)
        values[name] = value
    return values


def words(value):
    return value.split()


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            cls = re.search(r"CLASS ([A-Z ]+?) ;", body).group(1)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rects = [[float(v) for v in r.split()] for r in re.findall(r"RECT ([\d. -]+) ;", pin_body)]
                pins[pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL", rects)
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": cls, "pins": pins}
    return masters


# DEF
def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    design["die"] = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    design["rows"] = [(int(x), int(y), int(n), int(step)) for x, y, n, step in
                      re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["regions"] = {name: [int(v) for v in box] for name, *box in
                         re.findall(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section("REGIONS"))}
    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        region = re.search(r"\+ REGION (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "region": region.group(1) if region else None}
    design["components"] = components
    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        shapes = []
        for layer, box, place in re.findall(
                r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))\s+\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \) \S+)", entry):
            x0, y0, x1, y1 = [int(v) for v in re.findall(r"-?\d+", box)]
            px, py = [int(v) for v in re.findall(r"-?\d+", place)[:2]]
            shapes.append((layer, (px + x0, py + y0, px + x1, py + y1)))
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[match.group(1)] = {"net": match.group(2).replace("\\", ""), "shapes": shapes,
                                "direction": direction.group(1) if direction else "INPUT",
                                "use": use.group(1) if use else "SIGNAL"}
    design["pins"] = pins
    nets = {}
    wires = []
    for entry in section("NETS").split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        wires += [(name, layer) for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry)]
    for entry in section("SPECIALNETS").split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if match:
            nets.setdefault(match.group(1), [])
            nets[match.group(1)] += [(i.replace("\\", ""), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
    design["nets"] = nets
    design["wires"] = wires
    return design


# Rewire table of a fix
def read_plan(path):
    """Lines of a fix's rewire table: instance, pin, the net it left and the net it takes."""
    lines = []
    seen = set()
    for number, text in enumerate(open(path), 1):
        text = text.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise ValueError(f"{path} line {number} is not instance, pin, from and to: {text}")
        instance, pin, source, target = fields
        if (instance, pin) in seen:
            raise ValueError(f"{path} line {number} moves {instance}/{pin} a second time")
        seen.add((instance, pin))
        lines.append({"instance": instance, "pin": pin, "from": source, "to": target})
    if not lines:
        raise ValueError(f"{path} holds no connection")
    return lines


def bbox(component, masters, units):
    x, y, orient = component["place"]
    width, height = [round(v * units) for v in masters[component["master"]]["size"]]
    return (x, y, x + width, y + height) if orient in ORIENT else (x, y, x + height, y + width)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    ys = sorted({v for box in boxes for v in (box[1], box[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def macro_columns(settings):
    """Banks of each column from the south, "-" for an empty row."""
    if "macro_columns" in settings:
        return [(side, banks.split()) for side, banks in re.findall(r"(\w+)\s+\{([^}]*)\}", settings["macro_columns"])]
    per_column = int(settings["macros_per_column"])
    return [("west", [str(bank) for bank in range(per_column)]),
            ("east", [str(bank) for bank in range(per_column, 2 * per_column)])]


def row_places(settings, orients, shared, units):
    """Height of each macro row above the core's south edge, in database units, as the floorplan stacks them."""
    row_height = float(settings["row_height"])
    back_gap = float(settings["back_gap"])
    stack = int(settings["band_rows"]) * row_height
    stack += back_gap if orients[0] == "MX" else int(settings["channel_rows_south"]) * row_height
    places = []
    pair = 0
    for orient in orients:
        places.append(round(stack * units))
        stack += float(settings["macro_height"])
        if orient == "R0":
            stack += back_gap
        else:
            stack += shared[min(pair, len(shared) - 1)] * row_height
            pair += 1
    return places


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings, then any respin's or derivative's on top, in the order that the flow reads them")
    parser.add_argument("--limits", required=True, help="locked limits with the outline goals")
    parser.add_argument("--spare-pattern", help="spare and tie cells (glob), counted apart and kept out of the chains")
    parser.add_argument("--used", metavar="PLAN", help="rewire table of a fix, whose spare flops stay out of the chains")
    parser.add_argument("--unchained", action="append", default=[], metavar="NAME=REASON",
                        help="scan flop kept out of every chain on purpose, with the reason")
    parser.add_argument("--group-gates", metavar="REGEX",
                        help="clock gates of register groups, traced through their CLK pin to the branch above")
    parser.add_argument("--pins-from", metavar="DEF", help="layout whose outline, pins and pin order must be kept")
    parser.add_argument("--utilization-tolerance", type=float, metavar="POINTS",
                        help="tighter drift of the utilization from the settings' target")
    parser.add_argument("--pin-order-from", metavar="DEF",
                        help="layout on another outline whose ports, pin layers, edges and order must be kept")
    args = parser.parse_args()

    check = Check()
    settings = {}
    for path in args.settings:
        settings = read_settings(path, settings)
    need = ["macro_width", "macro_height", "halo", "macro_orients", "back_gap", "band_rows", "row_height",
            "channel_rows_south", "channel_rows_shared", "switched_prefix", "macro_pattern", "west_pins", "east_pins",
            "side_pin_layers", "side_pin_slots", "side_pin_period", "south_pin_layers", "track_y_pitch", "signal_layers", "clock_layers", "switched_chains",
            "band_chains", "tx_chains", "max_chain_length", "sync_first_pattern", "scan_map", "clamp_pattern",
            "clamp_data_pin", "repeater_pattern", "utilization_target", "utilization_tolerance", "power_net",
            "switched_net", "ground_net", "sram_power_pins", "sram_ground_pins", "sram_master", "clock_gate_pattern",
            "scan_clamp_pattern", "scan_gate_pattern", "tap_count_north", "tap_count_south", "site_width", "center_width", "macro_width", "margin_sites",
            "margin_rows"]
    missing = [name for name in need if name not in settings]
    if missing:
        print("floorplan check cannot run, settings missing: " + " ".join(missing))
        return 1
    plan = []
    if args.used:
        try:
            plan = read_plan(args.used)
        except (OSError, ValueError) as error:
            print(f"floorplan check cannot run: {error}")
            return 1
        if not args.spare_pattern:
            print("floorplan check cannot run: a plan of used spares needs the spare pattern")
            return 1
    exceptions = {}
    for item in args.unchained:
        name, _, reason = item.partition("=")
        if not name or not reason.strip():
            print(f"floorplan check cannot run: --unchained {item} needs a name and a reason")
            return 1
        exceptions[name] = reason.strip()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    masters = read_lef([os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram/lef", settings["sram_master"] + ".lef")])
    design = read_def(args.def_file)
    units = design["units"]
    um = lambda value: round(float(value) * units)
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if not check.expect(not unknown, "masters without LEF: " + " ".join(unknown)):
        return report(check)

    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + um(settings["row_height"]))
    band_top = core[1] + int(settings["band_rows"]) * um(settings["row_height"])
    halo = um(settings["halo"])

    # ------------------------------------------------------------------------
    # Macros: columns, rows, orientations, pin edges, halos
    # ------------------------------------------------------------------------
    macros = {}
    for name, component in components.items():
        match = re.search(settings["macro_pattern"], name)
        if match:
            macros[int(match.group(1))] = (name, component)
    orients = words(settings["macro_orients"])
    columns = macro_columns(settings)
    column_orients = dict(re.findall(r"(\w+)\s+\{([^}]*)\}", settings.get("column_orients", "")))
    turns = {side: words(column_orients[side]) if side in column_orients else orients for side, _ in columns}
    slots = {int(bank): (side, row) for side, banks in columns for row, bank in enumerate(banks) if bank != "-"}
    check.expect(sorted(macros) == sorted(slots), f"macro banks found: {sorted(macros)}")
    pins_low = all(r[1] < 1.0 for d, u, rects in masters[settings["sram_master"]]["pins"].values()
                   if u == "SIGNAL" for r in rects)
    check.expect(pins_low, "macro signal pins are not all on the bottom edge of the view")
    boxes = {}
    for bank, (name, component) in macros.items():
        box = bbox(component, masters, units)
        boxes[bank] = box
        if bank not in slots:
            continue
        side, row = slots[bank]
        orient = ORIENT.get(component["place"][2], component["place"][2])
        check.expect(orient == turns[side][row], f"macro {bank}: orientation {orient}, plan {turns[side][row]}")
        if side == "west":
            check.expect(box[0] == core[0], f"macro {bank} not flush with the west core edge")
        else:
            check.expect(box[2] == core[2], f"macro {bank} not flush with the east core edge")
        check.expect(core[1] <= box[1] and box[3] <= core[3], f"macro {bank} outside the core")
        check.expect(box[1] >= band_top, f"macro {bank} reaches into the always-on band")

    # Pin edges: R0 faces south, MX north.  Row 0 faces south into its own
    # channel or turns its back to the band, each MX row faces the R0 row
    # above it across a shared channel, and a row above an empty one stands
    # where the plan's stack puts it.  A column that turns its macros
    # otherwise than the stack keeps the stack's rows, and each pin edge of
    # it faces at least a channel of free core.
    row_height = um(settings["row_height"])
    shared = [int(rows) for rows in words(settings["channel_rows_shared"])]
    faces = ["south" if o == "R0" else "north" for o in orients]
    planned = row_places(settings, orients, shared, units)
    least_channel = min([int(settings["channel_rows_south"])] + shared) * row_height
    for side, banks in columns:
        bank_rows = [boxes.get(int(bank)) if bank != "-" else None for bank in banks]
        placed = [box for box in bank_rows if box is not None]
        if len(placed) != len([bank for bank in banks if bank != "-"]):
            continue
        label = banks[0]
        check.expect(all(a[1] < b[1] for a, b in zip(placed, placed[1:])),
                     f"macro rows of column {label} not in bank order from the south")
        if turns[side] != orients:
            for row, (bank, box) in enumerate(zip(banks, bank_rows)):
                if box is None:
                    continue
                check.expect(box[1] == core[1] + planned[row],
                             f"column {label}: row {row} at {(box[1] - core[1]) / units} um above the core "
                             f"edge, plan {planned[row] / units} um")
                if turns[side][row] == "R0":
                    below = [other[3] for other in placed if other[3] <= box[1]]
                    free = box[1] - max(below + [band_top])
                else:
                    above = [other[1] for other in placed if other[1] >= box[3]]
                    free = min(above + [core[3]]) - box[3]
                check.expect(free >= least_channel, f"macro {bank}: its pin edge faces {free / units} um of core, "
                                                    f"less than a channel of {least_channel / units} um")
            continue
        check.expect(faces[0] == "south" or orients[0] == "MX", "row 0 neither faces south nor turns its back to the band")
        first_gap = int(settings["channel_rows_south"]) * row_height if faces[0] == "south" else um(settings["back_gap"])
        if bank_rows[0] is not None:
            check.expect(bank_rows[0][1] - band_top == first_gap,
                         f"column {label}: row 0 channel is {(bank_rows[0][1] - band_top) / units} um")
        pair = 0
        for row in range(len(orients) - 1):
            if faces[row] != "north":
                continue
            check.expect(faces[row + 1] == "south", f"rows {row} and {row + 1} do not face each other")
            if bank_rows[row] is not None and bank_rows[row + 1] is not None:
                gap = bank_rows[row + 1][1] - bank_rows[row][3]
                channel = shared[min(pair, len(shared) - 1)]
                check.expect(gap == channel * row_height,
                             f"column {label}: channel of rows {row}/{row + 1} is {gap / units} um")
            pair += 1
        for row in range(1, len(orients)):
            if bank_rows[row] is not None and bank_rows[row - 1] is None:
                check.expect(bank_rows[row][1] == core[1] + planned[row],
                             f"column {label}: row {row} at {(bank_rows[row][1] - core[1]) / units} um above the core "
                             f"edge, plan {planned[row] / units} um")
    for a in boxes:
        for b in boxes:
            if a < b:
                check.expect(not overlap(boxes[a], boxes[b]), f"macros {a} and {b} overlap")
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = [name for name, c in components.items()
                 if c["place"] and masters[c["master"]]["class"] != "BLOCK"
                 and any(overlap(bbox(c, masters, units), k) for k in keepouts)]
    check.expect(not intruders, f"{len(intruders)} cells inside macro halos, first {intruders[:3]}")
    row_hits = sum(1 for x, y, n, step in rows for k in keepouts
                   if overlap((x, y, x + n * step, y + um(settings["row_height"])), k))
    check.expect(row_hits == 0, f"{row_hits} rows reach into macro halos")

    # ------------------------------------------------------------------------
    # Outline against the goals and the settings
    # ------------------------------------------------------------------------
    with open(args.limits, "rb") as handle:
        goals = {goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])}
    die_width = (design["die"][2] - design["die"][0]) / units
    die_height = (design["die"][3] - design["die"][1]) / units
    print(f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, "
          f"aspect {die_width / die_height:.3f}")
    if check.expect("die_area_um2" in goals and "die_aspect" in goals, "outline goals missing from the limits"):
        area_goal = goals["die_area_um2"]
        aspect_goal = goals["die_aspect"]
        check.expect(die_width * die_height <= float(area_goal["max"]),
                     f"die area {die_width * die_height:.0f} um2 over the goal of {area_goal['max']} um2")
        check.expect(float(aspect_goal["min"]) <= die_width / die_height <= float(aspect_goal["max"]),
                     f"die aspect {die_width / die_height:.3f} outside {aspect_goal['min']} to {aspect_goal['max']}")
    site = float(settings["site_width"])
    row = float(settings["row_height"])
    width = 2 * float(settings["macro_width"]) + 2 * float(settings["halo"]) + float(settings["center_width"])
    core_width = math.ceil(width / site - 1e-9) * site
    check.expect(abs((core[2] - core[0]) / units - core_width) < 1e-3,
                 f"core width {(core[2] - core[0]) / units:.2f} um, settings give {core_width:.2f} um")
    check.expect(abs((core[0] - design["die"][0]) / units - int(settings["margin_sites"]) * site) < 1e-3 and
                 abs((core[1] - design["die"][1]) / units - int(settings["margin_rows"]) * row) < 1e-3,
                 "core to die margins differ from the settings")

    # ------------------------------------------------------------------------
    # Utilization as the plan counts it
    # ------------------------------------------------------------------------
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in components.values() if masters[c["master"]]["class"] not in ("BLOCK", "CORE SPACER"))
    clipped = [(max(k[0], core[0]), max(k[1], core[1]), min(k[2], core[2]), min(k[3], core[3])) for k in keepouts]
    free = ((core[2] - core[0]) * (core[3] - core[1]) - union_area(clipped)) / units ** 2
    utilization = 100.0 * cell_area / free
    target = float(settings["utilization_target"])
    print(f"utilization {utilization:.1f} % ({cell_area:.0f} um2 of cells over {free:.0f} um2)")
    if args.spare_pattern:
        spare_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                         for n, c in components.items() if fnmatch.fnmatchcase(n, args.spare_pattern))
        check.expect(spare_area > 0, f"no cell matches the spare pattern {args.spare_pattern}")
        print(f"utilization without spares {100.0 * (cell_area - spare_area) / free:.1f} %"
              f" ({cell_area - spare_area:.0f} um2; spares {spare_area:.0f} um2, {100.0 * spare_area / free:.2f} points)")
    tolerance = float(settings["utilization_tolerance"])
    if args.utilization_tolerance is not None:
        tolerance = min(tolerance, args.utilization_tolerance)
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.1f} % is off the plan's {target} % by more than {tolerance:g} points")

    # ------------------------------------------------------------------------
    # Pins: sides, band, layers, spacing
    # ------------------------------------------------------------------------
    pins = design["pins"]
    die = design["die"]
    track = um(settings["track_y_pitch"])

    def edge_of(shape):
        box = shape[1]
        return ("west" if box[0] == die[0] else "east" if box[2] == die[2] else
                "south" if box[1] == die[1] else "north" if box[3] == die[3] else "none")

    # Least gap in tracks between two pins of one layer, from the slots
    slots = [(int(t), layer) for t, layer in re.findall(r"\{(\d+) (\w+)\}", settings["side_pin_slots"])]
    period = int(settings["side_pin_period"])
    gaps = {}
    for layer in words(settings["side_pin_layers"]):
        tracks = sorted(t for t, l in slots if l == layer)
        if tracks:
            tracks.append(tracks[0] + period)
            gaps[layer] = min(b - a for a, b in zip(tracks, tracks[1:])) if len(tracks) > 1 else period
        else:
            gaps[layer] = period
    check.expect(len(slots) > 0 and all(l in gaps for t, l in slots), "side pin slots name other layers")
    for side, patterns in (("west", words(settings["west_pins"])), ("east", words(settings["east_pins"]))):
        placed = {layer: [] for layer in words(settings["side_pin_layers"])}
        for name, pin in pins.items():
            if not any(fnmatch.fnmatchcase(name, p) for p in patterns):
                continue
            for shape in pin["shapes"]:
                check.expect(edge_of(shape) == side, f"pin {name} not on the {side} edge")
                check.expect(core[1] <= shape[1][1] and shape[1][3] <= band_top, f"pin {name} outside the band")
                ok = check.expect(shape[0] in placed, f"pin {name} on {shape[0]}")
                if ok:
                    placed[shape[0]].append((shape[1][1] + shape[1][3]) / 2)
        for layer, centers in placed.items():
            centers.sort()
            close = sum(1 for a, b in zip(centers, centers[1:]) if b - a < gaps[layer] * track)
            check.expect(close == 0, f"{close} {side} pins on {layer} closer than {gaps[layer]} tracks")
    side_patterns = words(settings["west_pins"]) + words(settings["east_pins"])
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or any(fnmatch.fnmatchcase(name, p) for p in side_patterns):
            continue
        for shape in pin["shapes"]:
            check.expect(edge_of(shape) == "south", f"pin {name} not on the south edge")
            check.expect(shape[0] in words(settings["south_pin_layers"]), f"pin {name} on {shape[0]}")
    for edge, taps in (("north", words(settings["tap_count_north"])), ("south", words(settings["tap_count_south"]))):
        for net, count in zip(taps[0::2], taps[1::2]):
            shapes = [s for s in pins.get(net, {"shapes": []})["shapes"] if edge_of(s) == edge and s[0] == "TopMetal2"]
            check.expect(len(shapes) == int(count), f"{net}: {len(shapes)} TopMetal2 taps on the {edge} edge, plan {count}")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check.expect(low in LAYERS[:5] and high in LAYERS[:5] and LAYERS.index(low) <= LAYERS.index(high),
                     f"{key} {settings[key]} outside Metal1 to Metal5")
    high_wires = [net for net, layer in design["wires"] if layer in LAYERS[5:]
                  and net not in (settings["power_net"], settings["switched_net"], settings["ground_net"])]
    check.expect(not high_wires, f"{len(high_wires)} signal wires above Metal5")
    high_pins = [n for n, p in pins.items() if p["use"] == "SIGNAL" and any(s[0] in LAYERS[5:] for s in p["shapes"])]
    check.expect(not high_pins, f"signal pins above Metal5: {high_pins[:3]}")

    # ------------------------------------------------------------------------
    # Domains and supplies
    # ------------------------------------------------------------------------
    regions = design["regions"]
    prefix = re.compile("^%s[./]" % re.escape(settings["switched_prefix"]))
    clamp = re.compile(settings["clamp_pattern"])
    domain = {}
    for name, c in components.items():
        if masters[c["master"]]["class"] == "BLOCK":
            domain[name] = "switched"
            check.expect(overlap(bbox(c, masters, units), regions.get("switched", (0, 0, 0, 0))), f"macro {name} outside the switched region")
            continue
        region = c["region"]
        if not check.expect(region in ("always_on", "switched"), f"cell {name} in no domain"):
            continue
        domain[name] = region
        box, area = bbox(c, masters, units), regions[region]
        check.expect(area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3],
                     f"cell {name} outside its region {region}")
        if prefix.match(name):
            check.expect(region == "switched", f"cell {name} of the canceller in the band")
        elif re.match(r"^u_\w+(\[\d+\])?[./]", name):
            check.expect(region == "always_on", f"cell {name} of the band in the switched region")
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "*":
                for name, c in components.items():
                    if pin in masters[c["master"]]["pins"]:
                        net_of[(name, pin)] = net
            else:
                net_of[(inst, pin)] = net
    supply = {"always_on": settings["power_net"], "switched": settings["switched_net"]}
    wrong_supply = 0
    for name, c in components.items():
        for pin, (direction, use, _) in masters[c["master"]]["pins"].items():
            if use not in ("POWER", "GROUND"):
                continue
            if masters[c["master"]]["class"] == "BLOCK":
                want = settings["switched_net"] if pin in words(settings["sram_power_pins"]) else settings["ground_net"]
            else:
                want = supply.get(domain.get(name)) if use == "POWER" else settings["ground_net"]
            if net_of.get((name, pin)) != want:
                wrong_supply += 1
    check.expect(wrong_supply == 0, f"{wrong_supply} supply pins off their domain's net")

    # Switched logic reaches always-on cells only through a clamp's data pin
    crossings = 0
    for net, members in design["nets"].items():
        drivers = [i for i, p in members if i in components and masters[components[i]["master"]]["pins"].get(p, ("",))[0] == "OUTPUT"]
        if not drivers or domain.get(drivers[0]) != "switched":
            continue
        for inst, pin in members:
            if domain.get(inst) == "always_on" and masters[components[inst]["master"]]["pins"][pin][0] == "INPUT" \
                    and not (clamp.match(inst) and pin == settings["clamp_data_pin"]):
                crossings += 1
    check.expect(crossings == 0, f"{crossings} always-on pins driven by switched cells without a clamp")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    # Scan flops of any drive strength, since repair on the routed layout resizes some
    twins = {re.sub(r"_\d+$", "", name) for name in words(settings["scan_map"])[1::2]}

    def is_twin(master):
        return re.sub(r"_\d+$", "", master) in twins
    repeaters = words(settings["repeater_pattern"])
    loads = {}
    for net, members in design["nets"].items():
        loads[net] = [(i, p) for i, p in members if i in components and
                      masters[components[i]["master"]]["pins"].get(p, ("OUTPUT",))[0] == "INPUT"]

    def out_net(inst):
        outputs = {p: d for p, (d, u, _) in masters[components[inst]["master"]]["pins"].items()
                   if d == "OUTPUT" and u == "SIGNAL"}
        for pin in ["Q", "X", "Y"] + sorted(outputs):
            if pin in outputs and (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    # Loads reached from a net through repeaters: scan inputs, clamp data pins
    def follow(net, end_net):
        scan, clamps, reached, queue, seen = [], [], False, [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            reached |= net == end_net
            for inst, pin in loads.get(net, []):
                master = components[inst]["master"]
                if pin == "SCD" and is_twin(master):
                    scan.append(inst)
                elif clamp.match(inst) and pin == settings["clamp_data_pin"]:
                    clamps.append(inst)
                elif any(fnmatch.fnmatchcase(master, r) for r in repeaters) or \
                        (re.search(settings["scan_gate_pattern"], inst) and pin == "A"):
                    queue.append(out_net(inst))
        return scan, clamps, reached

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return "none"
            if net in pins:
                return net
            drivers = [i for i, p in design["nets"][net] if i in components
                       and masters[components[i]["master"]]["pins"].get(p, ("",))[0] == "OUTPUT"]
            if not drivers:
                return "none"
            if re.search(settings["clock_gate_pattern"], drivers[0]):
                return "gated"
            if args.group_gates and re.search(args.group_gates, drivers[0]):
                net = net_of.get((drivers[0], "CLK"))
                continue
            net = next((n for (i, p), n in net_of.items() if i == drivers[0]
                        and masters[components[i]["master"]]["pins"][p][0] == "INPUT"
                        and masters[components[i]["master"]]["pins"][p][1] == "SIGNAL"), None)
        return "none"

    chained = set()
    groups = [(settings["switched_chains"], "switched", "gated"), (settings["band_chains"], "always_on", "clk"),
              (settings["tx_chains"], "always_on", "txclk")]
    for span, want_domain, want_clock in groups:
        first, last = [int(v) for v in span.split()]
        for chain in range(first, last + 1):
            net = pins.get(f"scan_in[{chain}]", {}).get("net")
            end_net = pins.get(f"scan_out[{chain}]", {}).get("net")
            flops, via_clamp, end = [], False, None
            for _ in range(len(components)):
                scan, clamps, reached = follow(net, end_net)
                if reached:
                    end = end_net
                if len(scan) == 1 and not reached:
                    flops.append(scan[0])
                    net = out_net(scan[0])
                elif clamps and not reached and not scan:
                    own = [c for c in clamps if (m := re.search(settings["scan_clamp_pattern"], c)) and int(m.group(1)) == chain]
                    if not own:
                        break
                    via_clamp = True
                    net = out_net(own[0])
                else:
                    check.expect(len(scan) <= 1, f"scan chain {chain} forks after {len(flops)} flops")
                    break
            label = f"scan chain {chain}"
            check.expect(end is not None, f"{label} does not reach scan_out[{chain}]")
            check.expect(0 < len(flops) <= int(settings["max_chain_length"]), f"{label}: {len(flops)} flops")
            domains = {domain.get(f) for f in flops}
            clocks = {clock_of(f) for f in flops}
            check.expect(domains == {want_domain}, f"{label} in domains {domains}")
            check.expect(clocks == {want_clock}, f"{label} on clocks {clocks}")
            if want_domain == "switched":
                check.expect(via_clamp, f"{label} does not end on its clamp")
            if flops:
                check.expect(not re.search(settings["sync_first_pattern"], flops[-1]),
                             f"{label} ends on a synchronizer's first stage")
            check.expect(not chained & set(flops), f"{label} shares flops with another chain")
            chained |= set(flops)
            print(f"{label:14s} {len(flops):4d} flops  {want_domain:9s} {want_clock}")
    scan_flops = {n for n, c in components.items() if is_twin(c["master"])}
    if args.spare_pattern:
        spares = {n for n in scan_flops if fnmatch.fnmatchcase(n, args.spare_pattern)}
        check.expect(not spares & chained, f"{len(spares & chained)} spare flops in a chain")
        used = sorted(spares & {line["instance"] for line in plan})
        if plan:
            print(f"spare flops outside every chain: {len(spares - chained)}, {len(used)} of them used by the plan")
        else:
            print(f"spare flops outside every chain: {len(spares - chained)}")
        scan_flops -= spares

        # A used spare flop keeps its scan pins on tie cells and takes the
        # clock of its domain
        for line in plan:
            check.expect(line["instance"] in components, f"plan: {line['instance']} is not in the layout")
        for name in used:
            ties = {}
            for pin in ("SCE", "SCD"):
                net = net_of.get((name, pin))
                ties[pin] = [components[i]["master"] for i, p in design["nets"].get(net, []) if i in components
                             and masters[components[i]["master"]]["pins"].get(p, ("",))[0] == "OUTPUT"]
            want = "gated" if domain.get(name) == "switched" else "clk"
            check.expect(all(cells == ["sg13g2_tielo"] for cells in ties.values()),
                         f"used spare flop {name}: scan pins driven by {ties}, not by a tie low cell each")
            check.expect(clock_of(name) == want, f"used spare flop {name} on clock {clock_of(name)}, its domain's is {want}")
            print(f"used spare flop {name:28s} {domain.get(name, 'none'):9s} {clock_of(name):6s} in no chain, not tested by scan")

    # Stated exceptions: each one a scan flop of the layout in no chain
    for name, reason in exceptions.items():
        found = check.expect(name in scan_flops, f"unchained exception {name} is not a scan flop of the layout")
        check.expect(name not in chained, f"unchained exception {name} is in a chain")
        if found:
            print(f"outside every chain by exception: {name} {components[name]['master']}, {reason}")
    scan_flops -= set(exceptions)
    check.expect(scan_flops == chained, f"{len(scan_flops - chained)} scan flops outside every chain"
                 + (f", such as {sorted(scan_flops - chained)[0]}" if scan_flops - chained else ""))

    if args.pins_from:
        compare_pins(check, design, read_def(args.pins_from), args.pins_from)
    if args.pin_order_from:
        compare_pin_order(check, design, read_def(args.pin_order_from), args.pin_order_from)
    return report(check)


# Outline, pins and pin order against a kept layout
def compare_pins(check, design, kept, path):
    check.expect(design["die"] == kept["die"], f"die {design['die']}, {path} has {kept['die']}")
    pins, old = design["pins"], kept["pins"]
    missing = sorted(set(old) - set(pins))
    added = sorted(set(pins) - set(old))
    check.expect(not missing, f"{len(missing)} pins of {path} missing, such as {missing[:3]}")
    check.expect(not added, f"{len(added)} pins not in {path}, such as {added[:3]}")
    moved = sorted(name for name in set(pins) & set(old)
                   if sorted(pins[name]["shapes"]) != sorted(old[name]["shapes"])
                   or pins[name]["direction"] != old[name]["direction"])
    check.expect(not moved, f"{len(moved)} pins moved, resized or turned, such as {moved[:3]}")

    # Order along each edge, signal pins only
    die = design["die"]

    def order(table):
        sides = {}
        for name, pin in table.items():
            if pin["use"] != "SIGNAL":
                continue
            for layer, box in pin["shapes"]:
                side = ("west" if box[0] == die[0] else "east" if box[2] == die[2] else
                        "south" if box[1] == die[1] else "north")
                along = box[1] + box[3] if side in ("west", "east") else box[0] + box[2]
                sides.setdefault(side, []).append((along, name))
        return {side: [name for _, name in sorted(items)] for side, items in sides.items()}

    now, before = order(pins), order(old)
    for side in sorted(set(now) | set(before)):
        check.expect(now.get(side) == before.get(side), f"pin order of the {side} edge differs from {path}")
    print(f"pins against {path}: {len(pins)} of {len(old)}, {len(missing)} missing, {len(added)} added, "
          f"{len(moved)} moved; order of " + ", ".join(f"{side} {len(names)}" for side, names in sorted(now.items())))


# Ports, pin layers, edges and order against a layout on another outline
def compare_pin_order(check, design, kept, path):
    pins, old = design["pins"], kept["pins"]
    missing = sorted(set(old) - set(pins))
    added = sorted(set(pins) - set(old))
    check.expect(not missing, f"{len(missing)} pins of {path} missing, such as {missing[:3]}")
    check.expect(not added, f"{len(added)} pins not in {path}, such as {added[:3]}")

    def edges(table, die):
        sides = {}
        for name, pin in table.items():
            for layer, box in pin["shapes"]:
                side = ("west" if box[0] == die[0] else "east" if box[2] == die[2] else
                        "south" if box[1] == die[1] else "north" if box[3] == die[3] else "none")
                along = box[1] + box[3] if side in ("west", "east") else box[0] + box[2]
                sides.setdefault(name, []).append((side, layer, along))
        return sides

    now, before = edges(pins, design["die"]), edges(old, kept["die"])
    common = sorted(set(pins) & set(old))
    turned = [name for name in common if pins[name]["direction"] != old[name]["direction"]
              or pins[name]["use"] != old[name]["use"]]
    check.expect(not turned, f"{len(turned)} pins with another direction or use than in {path}, such as {turned[:3]}")
    moved = [name for name in common
             if sorted((side, layer) for side, layer, _ in now.get(name, []))
             != sorted((side, layer) for side, layer, _ in before.get(name, []))]
    check.expect(not moved, f"{len(moved)} pins on another edge or layer than in {path}, such as {moved[:3]}")

    # Order along each edge, signal pins only
    def order(table, sides):
        result = {}
        for name in sorted(sides):
            if table[name]["use"] != "SIGNAL":
                continue
            for side, _, along in sides[name]:
                result.setdefault(side, []).append((along, name))
        return {side: [name for _, name in sorted(items)] for side, items in result.items()}

    now_order, before_order = order(pins, now), order(old, before)
    for side in sorted(set(now_order) | set(before_order)):
        check.expect(now_order.get(side) == before_order.get(side), f"pin order of the {side} edge differs from {path}")
    print(f"pins against {path} on its own outline: {len(pins)} of {len(old)}, {len(missing)} missing, "
          f"{len(added)} added, {len(moved)} on another edge or layer; order of "
          + ", ".join(f"{side} {len(names)}" for side, names in sorted(now_order.items())))


def report(check):
    for message in check.failures:
        print("FAIL " + message)
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
