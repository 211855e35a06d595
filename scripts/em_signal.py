#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# em_signal.py - average-current electromigration of signal and clock nets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

from em_limits import Item, NoLimit, cut_limit_ma, wire_limit_ma

VOLTAGE = 1.32
OUTPUT_LOAD_PF = 0.020
CLOCK_PORTS = ("clk", "txclk")
CLOCK_BUFFER = "clkbuf_"
REPORTED = 20
ROOT_LEVELS = 2

# Every segment and via of a net is taken to carry the charge of the whole
# net's capacitance once per transition.  That bounds the charge moved through
# any part of the tree, so no downstream capacitance is traced.


class ReadError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise ReadError(f"{what} {path} not read: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# LEF
# ============================================================================

class Technology:
    def __init__(self):
        self.kinds = {}       # layer -> ROUTING, CUT, ...
        self.widths = {}      # routing layer -> default width, um
        self.vias = {}        # via -> {layer: [box, ...]}, um

    def read(self, path):
        text = re.sub(r"#[^\n]*", "", read_text(path, "LEF"))
        text = re.sub(r"^\s*MACRO\s+(\S+)\s*\n.*?^\s*END\s+\1\b", "", text, flags=re.S | re.M)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            if not kind:
                raise ReadError(f"{path}: layer {name} has no TYPE")
            self.kinds[name] = kind.group(1).upper()
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if self.kinds[name] == "ROUTING":
                if not width:
                    raise ReadError(f"{path}: routing layer {name} has no WIDTH")
                self.widths[name] = float(width.group(1))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            if re.search(r"\bVIARULE\b", body, re.I):
                self.vias[name] = generated_via(body.replace(";", " "), 1.0)
                continue
            boxes, layer = {}, None
            for statement in body.split(";"):
                words = statement.split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON") and layer:
                    if words[1].upper() == "MASK":
                        del words[1:3]
                    numbers = [float(word) for word in words[1:]]
                    xs, ys = numbers[0::2], numbers[1::2]
                    boxes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
            self.vias[name] = boxes

    def cut_of(self, via):
        """The cut layer of a via and its number of cuts."""
        cuts = [(layer, len(boxes)) for layer, boxes in self.vias[via].items() if self.kinds.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise NoLimit(f"via {via} has {len(cuts)} cut layers")
        return cuts[0]

    def metals_of(self, via):
        return [layer for layer in self.vias[via] if self.kinds.get(layer) == "ROUTING"]


def generated_via(fields, scale):
    """Metal boxes of a via given by via rule parameters, and an empty box a cut."""
    def numbers(key, count):
        match = re.search(r"\b%s\s+((?:-?[\d.]+\s+){%d})" % (key, count), fields + " ")
        return [float(value) * scale for value in match.group(1).split()] if match else None

    if re.search(r"\bPATTERN\b", fields):
        raise ReadError("via with a cut PATTERN: " + " ".join(fields.split())[:100])
    layers = re.search(r"\bLAYERS\s+(\S+)\s+(\S+)\s+(\S+)", fields)
    cut, spacing, enclosure = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2), numbers("ENCLOSURE", 4)
    if not (layers and cut and spacing and enclosure):
        raise ReadError("via rule parameters not understood: " + " ".join(fields.split())[:100])
    rowcol = re.search(r"\bROWCOL\s+(\d+)\s+(\d+)", fields)
    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    origin = numbers("ORIGIN", 2) or (0.0, 0.0)
    offset = numbers("OFFSET", 4) or (0.0, 0.0, 0.0, 0.0)
    half_width = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
    half_height = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
    boxes = {layers.group(2): [(0.0, 0.0, 0.0, 0.0)] * (rows * columns)}
    for layer, enclose, shift in ((layers.group(1), enclosure[0:2], offset[0:2]),
                                  (layers.group(3), enclosure[2:4], offset[2:4])):
        x = origin[0] + shift[0]
        y = origin[1] + shift[1]
        boxes[layer] = [(x - half_width - enclose[0], y - half_height - enclose[1],
                         x + half_width + enclose[0], y + half_height + enclose[1])]
    return boxes


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;')
LOAD_UNITS = {"pf": 1.0, "ff": 1e-3}


class Library:
    def __init__(self):
        self.pins = {}            # cell -> {pin: (direction, capacitance pF, function)}
        self.clock_gates = set()

    def read(self, path):
        text = re.sub(r"/\*.*?\*/", "", read_text(path, "Liberty"), flags=re.S)
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(2).lower() not in LOAD_UNITS:
            raise ReadError(f"{path}: no capacitive_load_unit in pF or fF")
        factor = float(unit.group(1)) * LOAD_UNITS[unit.group(2).lower()]

        # Group stack, pins with their bus
        types, cells, stack = {}, {}, []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, close, key, value = match.groups()
            if group:
                name = name.strip().strip('"')
                stack.append((group, name, {}))
                if group == "cell":
                    cell = cells[name] = {"pin": [], "bus": []}
            elif close:
                if not stack:
                    raise ReadError(f"{path}: unbalanced braces near offset {match.start()}")
                group, name, attributes = stack.pop()
                if group == "type":
                    types[name] = attributes
                elif group == "cell":
                    cell = None
                elif group in ("pin", "bus") and cell is not None and stack[-1][0] in ("cell", "bus"):
                    cell[group].append((name, attributes, stack[-1][2] if stack[-1][0] == "bus" else None))
            elif stack:
                stack[-1][2][key] = value.strip('"')
                if key == "clock_gating_integrated_cell" and stack[-1][0] == "cell":
                    self.clock_gates.add(stack[-1][1])
        if stack:
            raise ReadError(f"{path}: {len(stack)} groups left open")

        for name, groups in cells.items():
            self.pins[name] = self.cell_pins(path, name, groups, types, factor)

    @staticmethod
    def cell_pins(path, cell, groups, types, factor):
        def capacitance(*sets):
            for attributes in sets:
                values = [attributes[key] for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                          if attributes and key in attributes]
                if values:
                    try:
                        return max(float(value) for value in values) * factor
                    except ValueError:
                        raise ReadError(f"{path}: cell {cell} has a capacitance that is no number")
            return 0.0

        def entry(attributes, bus=None):
            direction = attributes.get("direction") or (bus or {}).get("direction", "")
            return direction.lower(), capacitance(attributes, bus), attributes.get("function", "")

        pins = {}
        for name, attributes, _ in groups["bus"]:
            kind = types.get(attributes.get("bus_type", ""))
            if not kind:
                raise ReadError(f"{path}: bus {cell}.{name} has no known bus_type")
            low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
            for bit in range(low, high + 1):
                pins[f"{name}[{bit}]"] = entry(attributes)
        single = []
        for name, attributes, bus in groups["pin"]:
            for pin in [part.strip() for part in name.split(",")]:
                ranged = re.match(r"^(.*)\[(\d+):(\d+)\]$", pin)
                if ranged:
                    low, high = sorted((int(ranged.group(2)), int(ranged.group(3))))
                    for bit in range(low, high + 1):
                        previous = pins.get(f"{ranged.group(1)}[{bit}]")
                        direction, load, function = entry(attributes, bus)
                        if previous and not any(key in attributes for key in ("capacitance", "rise_capacitance")):
                            load = previous[1]
                        pins[f"{ranged.group(1)}[{bit}]"] = (direction, load, function)
                else:
                    single.append((pin, attributes, bus))
        for pin, attributes, bus in single:
            pins[pin] = entry(attributes, bus)
        return pins


# ============================================================================
# DEF
# ============================================================================

def section(text, name, required=True):
    start = re.search(r"^%s\s+\d+\s*;[^\n]*\n" % name, text, re.M)
    if not start:
        if required:
            raise ReadError(f"DEF has no {name} section")
        return ""
    end = re.compile(r"^END\s+%s\b" % name, re.M).search(text, start.end())
    if not end:
        raise ReadError(f"DEF section {name} has no end")
    return text[start.end():end.start()]


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Net options that hold no wiring
NET_OPTIONS = {"SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "SHIELDNET", "FIXEDBUMP",
               "FREQUENCY"}


class Net:
    __slots__ = ("name", "use", "rule", "pins", "wires", "patches", "vias")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rule = None
        self.pins = []        # (instance or PIN, pin)
        self.wires = []       # (layer, width, x0, y0, x1, y1), DEF units
        self.patches = []     # (layer, x0, y0, x1, y1)
        self.vias = []        # (via, x, y)


class Layout:
    def __init__(self, path, technology):
        self.technology = technology
        text = read_text(path, "DEF")
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not units or not re.search(r"^END DESIGN\b", text, re.M):
            raise ReadError(f"{path}: no UNITS line or no END DESIGN")
        self.units = int(units.group(1))
        self.errors = []
        self.read_vias(section(text, "VIAS", required=False))
        self.rules = self.read_rules(section(text, "NONDEFAULTRULES", required=False))
        self.cells = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M))
        self.ports = self.read_ports(section(text, "PINS"))
        self.nets = self.read_nets(section(text, "NETS"))

    def read_vias(self, body):
        scale = 1.0 / self.units
        for entry in body.split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name, fields = words[1], " ".join(words[2:])
            if "VIARULE" in words:
                plain_fields = fields.replace("+", " ").replace("(", " ").replace(")", " ")
                self.technology.vias[name] = generated_via(plain_fields, scale)
                continue
            boxes = {}
            for match in re.finditer(r"(RECT|POLYGON) (\S+) (?:\+ MASK \d+ )?((?:\( -?\d+ -?\d+ \) ?)+)", fields):
                numbers = [int(value) * scale for value in re.findall(r"-?\d+", match.group(3))]
                xs, ys = numbers[0::2], numbers[1::2]
                boxes.setdefault(match.group(2), []).append((min(xs), min(ys), max(xs), max(ys)))
            self.technology.vias[name] = boxes

    @staticmethod
    def read_rules(body):
        rules = {}
        for entry in body.split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                rules[name.group(1)] = {layer: int(width) for layer, width
                                        in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
        return rules

    @staticmethod
    def read_ports(body):
        ports = {}
        for entry in body.split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
                ports[name.group(1)] = direction.group(1) if direction else ""
        return ports

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------
    def read_nets(self, body):
        nets = []
        for entry in body.split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise ReadError(f"DEF net statement not understood: {' '.join(words[:8])}")
            net = Net(words[1])
            try:
                self.read_net(net, words)
            except (ReadError, ValueError, IndexError, TypeError) as error:
                self.errors.append(f"{net.name}: wiring not read ({error})")
            nets.append(net)
        return nets

    def read_net(self, net, words):
        index, count = 2, len(words)
        while index < count and words[index] == "(":
            close = words.index(")", index)
            net.pins.append((words[index + 1], words[index + 2]))
            index = close + 1
        while index < count:
            if words[index] != "+":
                raise ReadError(f"unexpected {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_wiring(net, words, index)
            elif keyword == "USE":
                net.use = words[index]
                index += 1
            elif keyword == "NONDEFAULTRULE":
                net.rule = words[index]
                if net.rule not in self.rules:
                    raise ReadError(f"nondefault rule {net.rule} is not in the DEF")
                index += 1
            elif keyword in NET_OPTIONS:
                while index < count and words[index] != "+":
                    index += 1
            else:
                raise ReadError(f"net option {keyword} is not read")

    def width(self, layer, rule, explicit=None):
        if explicit is not None:
            return explicit
        if rule and layer in self.rules[rule]:
            return self.rules[rule][layer]
        if layer not in self.technology.widths:
            raise ReadError(f"layer {layer} is no routing layer of the LEF")
        return round(self.technology.widths[layer] * self.units)

    def read_wiring(self, net, words, index):
        count = len(words)
        layer, point = None, None
        while index < count:
            word = words[index]
            if word == "+":
                break
            if layer is None or word == "NEW":
                if word == "NEW":
                    index += 1
                layer, point, rule, explicit = words[index], None, net.rule, None
                index += 1
                while index < count and words[index] not in ("(", "+", "NEW"):
                    option = words[index]
                    if option == "TAPER":
                        rule = None
                        index += 1
                    elif option == "TAPERRULE":
                        rule = words[index + 1]
                        if rule not in self.rules:
                            raise ReadError(f"taper rule {rule} is not in the DEF")
                        index += 2
                    elif option in ("STYLE", "MASK"):
                        index += 2
                    elif option.isdigit():
                        explicit = int(option)
                        index += 1
                    else:
                        raise ReadError(f"unexpected {option} after layer {layer}")
                width = self.width(layer, rule, explicit)
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    net.wires.append((layer, width, point[0], point[1], x, y))
                point = (x, y)
                index = close + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                if words[index + 1] != "(" or words[index + 6] != ")" or point is None:
                    raise ReadError(f"RECT not understood on layer {layer}")
                net.patches.append((layer, point[0] + min(values[0], values[2]), point[1] + min(values[1], values[3]),
                                    point[0] + max(values[0], values[2]), point[1] + max(values[1], values[3])))
                index += 7
            elif word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]))
                index = close + 1
            elif word == "MASK":
                index += 2
            else:
                if point is None:
                    raise ReadError(f"via {word} before any point")
                if word not in self.technology.vias:
                    raise ReadError(f"via {word} is defined neither in the DEF nor in the LEF")
                net.vias.append((word, point[0], point[1]))
                metals = self.technology.metals_of(word)
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]
                    width = self.width(layer, rule)
                index += 1
                if index < count and words[index] in ORIENTATIONS:
                    index += 1
        return index


# ============================================================================
# Parasitics and activity
# ============================================================================

def read_spef(path):
    """Total capacitance in pF of every net, by plain name."""
    text = read_text(path, "SPEF")
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    if not unit or unit.group(2).lower() not in LOAD_UNITS:
        raise ReadError(f"{path}: no *C_UNIT in PF or FF")

    # The corner views carry their capacitance factor in the unit itself
    # (1.12 PF at the slow corner), so the unit is applied as written.
    try:
        factor = float(unit.group(1)) * LOAD_UNITS[unit.group(2).lower()]
    except ValueError:
        raise ReadError(f"{path}: *C_UNIT {unit.group(1)} is no number")
    divider = re.search(r"^\*DIVIDER\s+(\S)", text, re.M)
    divider = divider.group(1) if divider else "/"

    first = re.search(r"^\*D_NET\s", text, re.M)
    if not first:
        raise ReadError(f"{path}: no *D_NET")
    header = text[:first.start()]
    names = {}
    start = re.search(r"^\*NAME_MAP\s*$", header, re.M)
    if start:
        names = dict(re.findall(r"^\*(\d+)\s+(\S+)", header[start.end():], re.M))

    capacitance, raw = {}, {}
    for match in re.finditer(r"^\*D_NET[ \t]+(\S+)[ \t]*(\S*)", text, re.M):
        name, value = match.groups()
        if name.startswith("*"):
            if name[1:] not in names:
                raise ReadError(f"{path}: *D_NET {name} is not in the name map")
            name = names[name[1:]]
        try:
            total = float(value) * factor
        except ValueError:
            raise ReadError(f"{path}: *D_NET {name} has no total capacitance")
        key = plain(name)
        if divider != "/":
            key = key.replace(divider, "/")
        if key in capacitance:
            raise ReadError(f"{path}: two *D_NET read as {key}")
        capacitance[key] = total
        raw[key] = name
    return capacitance, raw


ACTIVITY = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$')


def read_activity(path):
    """Transitions per second of every pin and port, by plain name."""
    rates = {}
    for number, line in enumerate(read_text(path, "activity").splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise ReadError(f"{path}:{number}: activity line not understood")
        try:
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
        except ValueError:
            raise ReadError(f"{path}:{number}: rate {match.group(2)} is no number")
    if not rates:
        raise ReadError(f"{path}: no activity entries")
    return rates


def activity_name(instance, pin):
    name = plain(instance).replace("/", ".")
    return f"{name}.{pin}"


# ============================================================================
# Judging
# ============================================================================

def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def patch_widths(net, technology, units):
    """Width of each RECT patch in DEF units, and the number of narrow ones."""
    # A patch narrower than its layer's wires fills a notch or lines a wire or
    # via pad of the net, and the merged metal meets the minimum width that
    # DRC holds.  Such a patch is judged at the width of the narrowest shape
    # it joins, and one that joins nothing keeps its own width and fails.
    widths, narrow = [], 0
    shapes = None
    for layer, x0, y0, x1, y1 in net.patches:
        own = min(x1 - x0, y1 - y0)
        least = round(technology.widths.get(layer, 0.0) * units)
        if own >= least:
            widths.append(own)
            continue
        if shapes is None:
            shapes = net_shapes(net, technology, units)
        joined = [width for box, width in shapes.get(layer, []) if touches(box, (x0, y0, x1, y1))]
        widths.append(max(own, min(joined)) if joined else own)
        narrow += 1
    return widths, narrow


def net_shapes(net, technology, units):
    shapes = defaultdict(list)
    for layer, width, x0, y0, x1, y1 in net.wires:
        half = width // 2
        shapes[layer].append(((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half), width))
    for via, x, y in net.vias:
        for layer in technology.metals_of(via):
            for box in technology.vias[via][layer]:
                scaled = [round(value * units) for value in box]
                pad = (x + scaled[0], y + scaled[1], x + scaled[2], y + scaled[3])
                shapes[layer].append((pad, min(pad[2] - pad[0], pad[3] - pad[1])))
    return shapes


class Judge:
    def __init__(self, layout, scale):
        self.layout = layout
        self.scale = scale
        self.wire_limits = {}
        self.via_limits = {}
        self.narrow_patches = 0

    def wire_limit(self, layer, width):
        key = (layer, width)
        if key not in self.wire_limits:
            try:
                self.wire_limits[key] = wire_limit_ma(layer, width / self.layout.units, self.scale)
            except NoLimit as error:
                self.wire_limits[key] = error
        return self.wire_limits[key]

    def via_limit(self, via):
        if via not in self.via_limits:
            try:
                layer, cuts = self.layout.technology.cut_of(via)
                self.via_limits[via] = (layer, cuts, cut_limit_ma(layer, cuts, self.scale))
            except NoLimit as error:
                self.via_limits[via] = error
        return self.via_limits[via]

    def net(self, net, current, errors):
        """The worst wire and via items of a net."""
        units = self.layout.units
        refused = defaultdict(list)
        worst_wire, worst_via = None, None
        candidates = [(layer, width, x0, y0) for layer, width, x0, y0, _, _ in net.wires]
        widths, narrow = patch_widths(net, self.layout.technology, units)
        self.narrow_patches += narrow
        candidates += [(patch[0], width, patch[1], patch[2]) for patch, width in zip(net.patches, widths)]
        for layer, width, x, y in candidates:
            limit = self.wire_limit(layer, width)
            if isinstance(limit, NoLimit):
                refused[str(limit)].append((x, y))
            elif worst_wire is None or limit < worst_wire[0]:
                worst_wire = (limit, layer, width, x, y)
        for via, x, y in net.vias:
            limit = self.via_limit(via)
            if isinstance(limit, NoLimit):
                refused[str(limit)].append((x, y))
            elif worst_via is None or limit[2] < worst_via[0][2]:
                worst_via = (limit, x, y)
        for message, places in refused.items():
            x, y = places[0]
            errors.append(f"{net.name}: {message} ({len(places)} shapes, first at {x / units:.3f} {y / units:.3f})")

        items = []
        if worst_wire:
            limit, layer, width, x, y = worst_wire
            items.append(Item(net.name, "wire", layer, width / units, current, limit,
                              f"at {x / units:.3f} {y / units:.3f}"))
        if worst_via:
            (layer, cuts, limit), x, y = worst_via
            items.append(Item(net.name, "via", layer, cuts, current, limit, f"at {x / units:.3f} {y / units:.3f}"))
        return items


def match_names(layout, spef_names, result):
    """Name counts between the DEF, the SPEF and the activity."""
    names = result["names"]
    plain_nets = {plain(net.name) for net in layout.nets}
    activity_keys = {plain(instance).replace("/", ".") for instance in layout.cells}
    names.update({
        "def_nets": len(layout.nets),
        "spef_nets": len(spef_names),
        "spef_unescaped_only": sum(1 for net in layout.nets
                                   if plain(net.name) in spef_names and spef_names[plain(net.name)] != net.name),
        "spef_not_in_def": len(set(spef_names) - plain_nets),
        "net_collisions": len(layout.nets) - len(plain_nets),
        "instance_collisions": len(layout.cells) - len(activity_keys),
        "drivers": 0, "drivers_escaped": 0, "ties": 0, "missing_activity": 0, "missing_capacitance": 0,
        "multiple_drivers": 0,
    })
    if names["net_collisions"] or names["instance_collisions"]:
        result["errors"].append(f"names collide once escapes are removed: {names['net_collisions']} nets, "
                                f"{names['instance_collisions']} instances")


def drive(net, layout, library, rates, output_load, result):
    """Load capacitance in pF and transitions per second of a net, or None."""
    errors, names = result["errors"], result["names"]
    drivers, load, failed = [], 0.0, False
    for instance, pin in net.pins:
        if instance == "PIN":
            direction = layout.ports.get(pin)
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                errors.append(f"{net.name}: port {pin} is not in the DEF's PINS with a direction")
                failed = True
            if direction in ("INPUT", "INOUT"):
                drivers.append((instance, pin, "", plain(pin)))
            if direction in ("OUTPUT", "INOUT"):
                load += output_load
            continue
        cell = layout.cells.get(instance)
        entry = library.pins.get(cell, {}).get(pin)
        if entry is None or entry[0] not in ("input", "output", "inout"):
            errors.append(f"{net.name}: no Liberty pin {cell}/{pin} with a direction, of {instance}")
            failed = True
            continue
        direction, pin_load, function = entry
        if direction in ("output", "inout"):
            drivers.append((instance, pin, function, activity_name(instance, pin)))
        if direction in ("input", "inout"):
            load += pin_load
    if not drivers:
        errors.append(f"{net.name}: no driver")
        failed = True
    if len(drivers) > 1:
        names["multiple_drivers"] += 1

    rate = 0.0
    for instance, pin, function, key in drivers:
        names["drivers"] += 1
        if function.strip() in ("0", "1"):
            names["ties"] += 1
            continue
        if "\\" in instance or "\\" in pin:
            names["drivers_escaped"] += 1
        if key not in rates:
            errors.append(f"{net.name}: driver {key} has no activity")
            names["missing_activity"] += 1
            failed = True
            continue
        rate = max(rate, rates[key])
    result["drivers"][net.name] = [(instance, pin) for instance, pin, _, _ in drivers]
    return None if failed else (load, rate)


def judge_signal(def_path, spef_path, activity_path, lef_paths, liberty_paths, voltage=VOLTAGE, scale=1.0,
                 output_load=OUTPUT_LOAD_PF):
    result = {"items": [], "nets": 0, "segments": 0, "vias": 0, "clock_nets": [], "errors": [],
              "patches": 0, "narrow_patches": 0, "unrouted": [], "names": {},
              "clock_levels": {}, "drivers": {}, "capacitance": {}, "rates": {}}
    errors = result["errors"]
    if voltage <= 0 or scale <= 0:
        errors.append(f"voltage {voltage} and scale {scale} must be positive")
        return result

    # Inputs
    technology, library = Technology(), Library()
    inputs = {}
    for what, read in (("lef", lambda: [technology.read(path) for path in lef_paths]),
                       ("liberty", lambda: [library.read(path) for path in liberty_paths]),
                       ("spef", lambda: read_spef(spef_path)),
                       ("activity", lambda: read_activity(activity_path))):
        try:
            inputs[what] = read()
        except (ReadError, ValueError, IndexError, KeyError) as error:
            errors.append(f"{what} not read: {error}" if not isinstance(error, ReadError) else str(error))
    if not lef_paths or not liberty_paths:
        errors.append("no LEF or no Liberty given")
    if errors:
        return result
    try:
        layout = Layout(def_path, technology)
    except (ReadError, ValueError, IndexError, KeyError) as error:
        errors.append(f"DEF not read: {error}" if not isinstance(error, ReadError) else str(error))
        return result
    errors.extend(layout.errors)
    capacitance, spef_names = inputs["spef"]
    match_names(layout, spef_names, result)

    # Nets
    judge = Judge(layout, scale)
    for net in layout.nets:
        if not (net.wires or net.patches or net.vias):
            result["unrouted"].append(net.name)
            continue
        driven = drive(net, layout, library, inputs["activity"], output_load, result)
        if plain(net.name) not in capacitance:
            errors.append(f"{net.name}: routed but not in the SPEF")
            result["names"]["missing_capacitance"] += 1
            continue
        if driven is None:
            continue
        load, rate = driven
        total = capacitance[plain(net.name)] + load
        current = total * 1e-12 * voltage * rate * 1e3
        result["capacitance"][net.name] = total
        result["rates"][net.name] = rate
        result["items"].extend(judge.net(net, current, errors))
        result["nets"] += 1
        result["segments"] += len(net.wires) + len(net.patches)
        result["patches"] += len(net.patches)
        result["vias"] += len(net.vias)
    result["narrow_patches"] = judge.narrow_patches

    if result["nets"] == 0:
        errors.append("no net judged")
    clock_tree(layout, library, result)
    return result


def clock_tree(layout, library, result):
    """Clock-tree nets and their depth below the clock ports."""
    def clock_driver(instance):
        base = instance.rsplit("/", 1)[-1]
        return base.startswith(CLOCK_BUFFER) or layout.cells.get(instance) in library.clock_gates

    # A net is on a tree when a clock port, buffer or gate drives it.  Nets
    # that the tree builder marked USE CLOCK count too, so that a buffer
    # after a clock gate keeps the tree below it joined.
    clocks, fed = {}, defaultdict(list)
    for net in layout.nets:
        for instance, pin in net.pins:
            if instance == "PIN":
                if pin in CLOCK_PORTS and layout.ports.get(pin) == "INPUT":
                    clocks[net.name] = instance
                continue
            entry = library.pins.get(layout.cells.get(instance), {}).get(pin)
            if entry is None:
                continue
            if entry[0] == "output" and (net.use == "CLOCK" or clock_driver(instance)):
                clocks[net.name] = instance
            elif entry[0] == "input":
                fed[net.name].append(instance)

    # Depth through the cells that drive tree nets
    outputs = defaultdict(list)
    for name, instance in clocks.items():
        outputs[instance].append(name)
    levels = {name: 0 for name, instance in clocks.items() if instance == "PIN"}
    frontier = list(levels)
    while frontier:
        following = []
        for name in frontier:
            for instance in fed.get(name, []):
                for output in outputs.get(instance, []):
                    if output not in levels:
                        levels[output] = levels[name] + 1
                        following.append(output)
        frontier = following
    result["clock_nets"] = sorted(clocks, key=lambda name: (levels.get(name, len(clocks)), name))
    result["clock_levels"] = levels


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Average-current electromigration of the routed signal and clock nets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--voltage", type=float, default=VOLTAGE)
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every limit")
    args = parser.parse_args()

    result = judge_signal(args.def_path, args.spef, args.activity, args.lef, args.liberty,
                          voltage=args.voltage, scale=args.scale)
    items = sorted(result["items"], key=lambda item: -item.ratio)
    clocks = set(result["clock_nets"])
    levels = result["clock_levels"]
    print(f"{result['nets']} nets judged with {result['segments']} segments and {result['vias']} vias; "
          f"{len(result['unrouted'])} nets have no wiring")
    print(f"{result['patches']} of the segments are RECT patches, {result['narrow_patches']} of them narrower than "
          f"their layer's width and judged at the width of the shape they join")
    print(f"{len(clocks)} clock-tree nets, {len(levels)} of them reached from the clock ports, "
          f"{max(levels.values(), default=-1) + 1} levels deep")
    print(f"current: C_net x {args.voltage} V x transitions per second; limits x {args.scale}")
    names = result["names"]
    if names:
        print(f"names: {names['def_nets']} DEF nets and {names['spef_nets']} SPEF nets, "
              f"{names['spef_unescaped_only']} matched only with escapes removed, "
              f"{names['spef_not_in_def']} SPEF nets not in the DEF, {names['missing_capacitance']} routed nets "
              f"not in the SPEF; {names['drivers']} driver pins, {names['drivers_escaped']} of them escaped, "
              f"{names['ties']} tie outputs, {names['missing_activity']} without activity; "
              f"{names['multiple_drivers']} nets with more than one driver; "
              f"{names['net_collisions']} net and {names['instance_collisions']} instance names collide")
    print(f"\n{REPORTED} worst items")
    for item in items[:REPORTED]:
        print(item.line())
    print("\nworst clock-tree items")
    for item in [item for item in items if item.net in clocks][:REPORTED]:
        print(item.line())
    print("\nclock-tree roots and first levels")
    for name in [name for name in result["clock_nets"] if levels.get(name, ROOT_LEVELS + 1) <= ROOT_LEVELS]:
        driver = "/".join(result["drivers"].get(name, [("?", "?")])[0])
        print(f"level {levels[name]} {name} from {driver}: {result['capacitance'].get(name, 0.0):.4f} pF, "
              f"{result['rates'].get(name, 0.0):.4g} per second")
        for item in [item for item in items if item.net == name]:
            print("  " + item.line())

    failures = [item for item in items if item.ratio > 1.0]
    for message in result["errors"][:REPORTED]:
        print("FAIL " + message)
    if len(result["errors"]) > REPORTED:
        print(f"FAIL and {len(result['errors']) - REPORTED} more errors")
    for item in failures[:REPORTED]:
        print("FAIL " + item.line())
    worst = f"{items[0].ratio:.3f}" if items else "none"
    print(f"\n{len(result['errors'])} errors, {len(failures)} items above their limit, worst ratio {worst}")
    failed = bool(result["errors"] or failures)
    print("em-signal: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
