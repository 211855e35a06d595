#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tm2.py - TopMetal2 wide-line and fill spacing of a layout
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from floorplan_check import read_settings

LAYER = "TopMetal2"

# Kit rule TM2.bR: where one of two lines is wider than 5.0 um and they run
# side by side for more than 50.0 um, they keep 5.0 um apart.  The platform's
# technology LEF has no such table, so neither the grid builder nor the
# router keeps it.
WIDE_WIDTH = 5.0
WIDE_SPACING = 5.0
RUN_LENGTH = 50.0

# Pairs are looked for up to this gap, which bounds the least gap reported
SEARCH = 100.0

# Fill of the FILLS section.  Every fill shape is at least 5.0 um wide (the
# kit's TM2Fil.a) and keeps 3.0 um from other fill (TM2Fil.b).  It keeps
# 5.0 um from every shape that is not fill, above the kit's 3.0 um, so that a
# fill beside a wide strap meets TM2.bR whatever its own width and run.
FILL_NET = "(fill)"
FILL_WIDTH = 5.0
FILL_TO_FILL = 3.0
FILL_TO_OTHER = 5.0
REPORTED = 20

# Every shape is a rectangle: a wire segment, the TopMetal2 box of a via, a
# pin box or a fill box.  A shape's width is its shorter side.  Shapes of one
# net that touch form one conductor and are never measured against each
# other, and all fill counts as one net of its own.  Two shapes of other
# conductors face each other where their boxes overlap in x or in y.
# The gap is the distance between the facing edges, and the parallel run is
# the overlap of the two edges, summed over every pair of shapes that share
# both edge lines, so that a strap drawn in pieces counts at its full length.
# Shapes of different nets that overlap are reported with a gap of zero.

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


def place(box, origin, orient="N"):
    turn = ORIENTS[orient]
    x0, y0 = turn(box[0], box[1])
    x1, y1 = turn(box[2], box[3])
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def normal(values):
    x0, y0, x1, y1 = [round(float(v)) for v in values]
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ============================================================================
# Vias
# ============================================================================

def generated_via(fields, scale):
    """Metal boxes of a via given by via rule parameters, by layer."""
    def numbers(key, count):
        match = re.search(r"\b%s\s+((?:-?[\d.]+\s+){%d})" % (key, count), fields + " ")
        return [float(v) for v in match.group(1).split()] if match else None

    layers = re.search(r"\bLAYERS\s+(\S+)\s+(\S+)\s+(\S+)", fields)
    cut, spacing, enclosure = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2), numbers("ENCLOSURE", 4)
    if not (layers and cut and spacing and enclosure):
        raise ReadError("via rule parameters not understood: " + " ".join(fields.split())[:120])
    rows, columns = [int(v) for v in numbers("ROWCOL", 2) or (1, 1)]
    origin = numbers("ORIGIN", 2) or (0.0, 0.0)
    offset = numbers("OFFSET", 4) or (0.0, 0.0, 0.0, 0.0)
    half_width = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
    half_height = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
    boxes = {}
    for layer, enclose, shift in ((layers.group(1), enclosure[0:2], offset[0:2]),
                                  (layers.group(3), enclosure[2:4], offset[2:4])):
        x = origin[0] + shift[0]
        y = origin[1] + shift[1]
        box = (x - half_width - enclose[0], y - half_height - enclose[1],
               x + half_width + enclose[0], y + half_height + enclose[1])
        boxes.setdefault(layer, []).append(normal([v * scale for v in box]))
    return boxes


def read_tech_lef(path, def_units):
    """Default TopMetal2 width and the metal boxes of every via, in DEF units."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    units = re.search(r"^\s*UNITS\s.*?DATABASE\s+MICRONS\s+(\d+)", text, re.S | re.M | re.I)
    if not units:
        raise ReadError(f"{path}: no database units")
    lef_units = int(units.group(1))
    if def_units > lef_units or lef_units % def_units:
        raise ReadError(f"DEF units {def_units} do not divide the LEF's database units {lef_units}")
    layer = re.search(r"^\s*LAYER\s+%s\s*\n(.*?)^\s*END\s+%s\b" % (LAYER, LAYER), text, re.S | re.M)
    if not layer or not re.search(r"TYPE\s+ROUTING", layer.group(1)):
        raise ReadError(f"{path}: no routing layer {LAYER}")
    default_width = round(float(re.search(r"^\s*WIDTH\s+([\d.]+)", layer.group(1), re.M).group(1)) * def_units)

    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        if re.search(r"^\s*VIARULE\s", body, re.M | re.I):
            vias[name] = generated_via(body.replace(";", " "), def_units)
            continue
        boxes, current = {}, None
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER":
                current = words[1]
            elif keyword == "RECT" and current:
                boxes.setdefault(current, []).append(normal([float(v) * def_units for v in words[-4:]]))
            elif keyword == "POLYGON" and current == LAYER:
                raise ReadError(f"LEF via {name} has a {LAYER} polygon")
        vias[name] = boxes
    return default_width, vias


# ============================================================================
# DEF
# ============================================================================

def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;\s*\n(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match and re.search(r"^%s\s" % name, text, re.M):
        raise ReadError(f"section {name} has no end")
    return match.group(1) if match else ""


def words_of(entry):
    return entry.replace("(", " ( ").replace(")", " ) ").split()


def point(words, start):
    """The words inside the parentheses that open at words[start], and the index after them."""
    end = words.index(")", start)
    return words[start + 1:end], end + 1


def read_def_vias(text):
    vias = {}
    for entry in section(text, "VIAS").split(";"):
        words = words_of(entry)
        if not words or words[0] != "-":
            continue
        name, fields = words[1], " ".join(words[2:])
        if "VIARULE" in words:
            vias[name] = generated_via(fields.replace("+", " ").replace("(", " ").replace(")", " "), 1)
            continue
        boxes = {}
        for match in re.finditer(r"RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields):
            boxes.setdefault(match.group(1), []).append(normal(match.groups()[1:]))
        if re.search(r"POLYGON %s\b" % LAYER, fields):
            raise ReadError(f"DEF via {name} has a {LAYER} polygon")
        vias[name] = boxes
    return vias


def read_rules(text):
    """TopMetal2 width and wire extension of each nondefault rule."""
    rules = {}
    for entry in section(text, "NONDEFAULTRULES").split(";"):
        fields = " ".join(entry.split())
        name = re.match(r"- (\S+)", fields)
        match = re.search(r"\+ LAYER %s WIDTH (\d+)(.*?)(?=\+ LAYER|$)" % LAYER, fields)
        if name and match:
            extension = re.search(r"WIREEXT (\d+)", match.group(2))
            rules[name.group(1)] = (int(match.group(1)), int(extension.group(1)) if extension else None)
    return rules


class Layout:
    def __init__(self, def_path, lef_path):
        self.shapes = []
        self.counts = defaultdict(int)
        text = open(def_path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units or not re.search(r"^END DESIGN\b", text, re.M):
            raise ReadError(f"{def_path}: no UNITS line or no END DESIGN")
        self.units = int(units.group(1))
        self.default_width, self.vias = read_tech_lef(lef_path, self.units)
        self.vias.update(read_def_vias(text))
        self.rules = read_rules(text)

        # Only statements that name the layer or a via with a part on it are parsed
        names = [LAYER] + sorted(name for name, boxes in self.vias.items() if LAYER in boxes)
        self.wanted = re.compile(r"(?<!\S)(%s)(?!\S)" % "|".join(re.escape(name) for name in names))
        self.read_pins(section(text, "PINS"))
        self.read_nets(section(text, "SPECIALNETS"), special=True)
        self.read_nets(section(text, "NETS"), special=False)
        self.has_fills = bool(re.search(r"^FILLS\s", text, re.M))
        self.read_fills(section(text, "FILLS"))

    def entries(self, body):
        for entry in body.split(";"):
            if self.wanted.search(entry):
                words = words_of(entry)
                if words and words[0] == "-":
                    yield words

    def add(self, net, kind, box):
        if box[2] <= box[0] or box[3] <= box[1]:
            raise ReadError(f"{net}: empty {LAYER} {kind} {box}")
        self.shapes.append((box, net, kind))
        self.counts[kind] += 1

    def add_via(self, net, name, origin, orient="N", kind="via"):
        if name not in self.vias:
            raise ReadError(f"{net}: via {name} is defined neither in the DEF nor in the LEF")
        for box in self.vias[name].get(LAYER, []):
            self.add(net, kind, place(box, origin, orient))

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    def read_pins(self, body):
        for words in self.entries(body):
            net = words[words.index("NET") + 1] if "NET" in words else words[1]
            pending = []
            index = 2
            while index < len(words):
                word = words[index]
                after_plus = words[index - 1] == "+"
                if word == "LAYER" and after_plus:
                    layer = words[index + 1]
                    index += 2
                    while words[index] != "(":
                        index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                    first, index = point(words, index)
                    second, index = point(words, index)
                    if layer == LAYER:
                        pending.append(("box", normal(first + second)))
                    continue
                if word == "POLYGON" and after_plus and words[index + 1] == LAYER:
                    raise ReadError(f"pin {words[1]}: {LAYER} polygon")
                if word == "VIA" and after_plus:
                    name = words[index + 1]
                    at, index = point(words, words.index("(", index))
                    pending.append(("via", name, (int(at[0]), int(at[1]))))
                    continue
                if word in ("PLACED", "FIXED", "COVER") and after_plus:
                    at, index = point(words, index + 1)
                    origin, orient = (int(at[0]), int(at[1])), words[index]
                    for item in pending:
                        if item[0] == "box":
                            self.add(net, "pin", place(item[1], origin, orient))
                        else:
                            dx, dy = ORIENTS[orient](*item[2])
                            self.add_via(net, item[1], (origin[0] + dx, origin[1] + dy), orient)
                    pending = []
                    continue
                if word == "PORT" and after_plus and pending:
                    raise ReadError(f"pin {words[1]}: {LAYER} port without a placement")
                index += 1

    # ------------------------------------------------------------------------
    # Fill
    # ------------------------------------------------------------------------
    def read_fills(self, body):
        for words in self.entries(body):
            index = 3
            while index + 1 < len(words) and words[index] == "+":
                index += 3 if words[index + 1] == "MASK" else 2
            if words[1] == "VIA":
                while index < len(words) and words[index] == "(":
                    at, index = point(words, index)
                    self.add_via(FILL_NET, words[2], (int(at[0]), int(at[1])), kind="fill")
                if index < len(words):
                    raise ReadError(f"fill via {words[2]}: {' '.join(words[index:index + 6])} not understood")
                continue
            if words[1] != "LAYER":
                raise ReadError(f"fill entry {' '.join(words[:6])} not understood")
            if words[2] != LAYER:
                continue
            while index < len(words):
                if words[index] != "RECT":
                    raise ReadError(f"{LAYER} fill: {' '.join(words[index:index + 6])} not understood")
                first, after = point(words, index + 1)
                second, index = point(words, after)
                self.add(FILL_NET, "fill", normal(first + second))

    # ------------------------------------------------------------------------
    # Wiring
    # ------------------------------------------------------------------------
    def read_nets(self, body, special):
        for words in self.entries(body):
            net = words[1]
            rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
            index = 2
            while index < len(words):
                if words[index] != "+" or index + 1 == len(words):
                    index += 1
                    continue
                keyword = words[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    start = index + 3 if keyword == "SHIELD" else index + 2
                    index = self.read_route(words, start, net, special, rule)
                elif keyword == "RECT":
                    layer = words[index + 2]
                    start = index + 3 + (3 if words[index + 3] == "+" else 0)
                    first, after = point(words, start)
                    second, index = point(words, after)
                    if layer == LAYER:
                        self.add(net, "wire", normal(first + second))
                elif keyword == "POLYGON" and words[index + 2] == LAYER:
                    raise ReadError(f"{net}: {LAYER} polygon")
                elif keyword == "VIA":
                    name = words[index + 2]
                    index += 3
                    orient = "N"
                    if words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    while index < len(words) and words[index] == "(":
                        at, index = point(words, index)
                        self.add_via(net, name, (int(at[0]), int(at[1])), orient)
                else:
                    index += 1

    def read_route(self, words, index, net, special, rule):
        """A routed path from its layer name, with its NEW branches; returns the index after it."""
        while index < len(words):
            layer = words[index]
            index += 1
            if special:
                width, extension = int(words[index]), 0
                index += 1
            elif rule:
                if layer == LAYER and rule not in self.rules:
                    raise ReadError(f"{net}: nondefault rule {rule} has no {LAYER} width")
                width, extension = self.rules.get(rule, (self.default_width, None))
            else:
                width, extension = self.default_width, None
            while index + 1 < len(words):
                keyword, step = (words[index + 1], 2) if words[index] == "+" else (words[index], 1)
                if keyword == "STYLE" and layer == LAYER:
                    raise ReadError(f"{net}: {LAYER} wire with an end style")
                if keyword == "TAPER":
                    width, extension = self.default_width, None
                    index += step
                elif keyword == "TAPERRULE":
                    taper = words[index + step]
                    if layer == LAYER and taper not in self.rules:
                        raise ReadError(f"{net}: taper rule {taper} has no {LAYER} width")
                    width, extension = self.rules.get(taper, (width, extension))
                    index += step + 1
                elif keyword in ("SHAPE", "STYLE", "MASK"):
                    index += step + 1
                else:
                    break

            # Regular wires run on by half their width past each end point,
            # special wires end at their points.
            if extension is None:
                extension = width // 2
            index = self.read_points(words, index, net, layer, width, extension)
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index
        return index

    def read_points(self, words, index, net, layer, width, extension):
        previous = None
        previous_extension = None
        via = None
        while index < len(words):
            word = words[index]
            if word in ("NEW", "+"):
                break
            if word == "(":
                at, index = point(words, index)
                x = previous[0] if at[0] == "*" else int(at[0])
                y = previous[1] if at[1] == "*" else int(at[1])
                end_extension = int(at[2]) if len(at) > 2 else extension
                if previous is not None and layer == LAYER and (x, y) != previous:
                    self.add_segment(net, previous, (x, y), width, previous_extension, end_extension)
                previous, previous_extension = (x, y), end_extension
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                at, index = point(words, index + 1)
                if layer == LAYER:
                    self.add(net, "wire", place(normal(at), previous))
            elif word == "VIRTUAL":
                at, index = point(words, index + 1)
                previous = (int(at[0]), int(at[1]))
            elif word == "DO":
                columns, rows, step_x, step_y = [int(words[index + k]) for k in (1, 3, 5, 6)]
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            self.add_via(net, via, (previous[0] + column * step_x, previous[1] + row * step_y))
                index += 7
            else:
                via = word
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                if previous is None:
                    raise ReadError(f"{net}: via {via} before any point")
                self.add_via(net, via, previous, orient)
        return index

    def add_segment(self, net, start, end, width, start_extension, end_extension):
        (x0, y0), (x1, y1) = start, end
        half = width / 2
        if y0 == y1:
            if x1 < x0:
                (x0, start_extension), (x1, end_extension) = (x1, end_extension), (x0, start_extension)
            box = (x0 - start_extension, y0 - half, x1 + end_extension, y0 + half)
        elif x0 == x1:
            if y1 < y0:
                (y0, start_extension), (y1, end_extension) = (y1, end_extension), (y0, start_extension)
            box = (x0 - half, y0 - start_extension, x0 + half, y1 + end_extension)
        else:
            raise ReadError(f"{net}: diagonal {LAYER} wire from {start} to {end}")
        self.add(net, "wire", normal(box))


# ============================================================================
# Measurement
# ============================================================================

def candidate_pairs(shapes, reach, cell):
    """Pairs of shapes that come within reach of each other, found through a grid of buckets."""
    buckets = defaultdict(list)
    for index, (box, _, _) in enumerate(shapes):
        for column in range(int((box[0] - reach) // cell), int((box[2] + reach) // cell) + 1):
            for row in range(int((box[1] - reach) // cell), int((box[3] + reach) // cell) + 1):
                buckets[(column, row)].append(index)
    seen = set()
    for members in buckets.values():
        for position, a in enumerate(members):
            for b in members[position + 1:]:
                pair = (a, b) if a < b else (b, a)
                if pair not in seen:
                    seen.add(pair)
                    yield pair


def near_pairs(shapes, sources, reach, cell):
    """Pairs of a source shape and any other shape whose boxes come within reach in x and in y."""
    buckets = defaultdict(list)
    for index, (box, _, _) in enumerate(shapes):
        for column in range(int(box[0] // cell), int(box[2] // cell) + 1):
            for row in range(int(box[1] // cell), int(box[3] // cell) + 1):
                buckets[(column, row)].append(index)
    seen = set()
    for a in sources:
        box = shapes[a][0]
        for column in range(int((box[0] - reach) // cell), int((box[2] + reach) // cell) + 1):
            for row in range(int((box[1] - reach) // cell), int((box[3] + reach) // cell) + 1):
                for b in buckets.get((column, row), ()):
                    if b == a:
                        continue
                    pair = (a, b) if a < b else (b, a)
                    if pair in seen:
                        continue
                    seen.add(pair)
                    other = shapes[b][0]
                    if other[0] - box[2] <= reach and box[0] - other[2] <= reach \
                            and other[1] - box[3] <= reach and box[1] - other[3] <= reach:
                        yield pair


def facing(a, b):
    """How two boxes face each other: (axis, lower edge, upper edge, run start, run end),
    "corner" where they face only diagonally, None where they touch or overlap."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx > 0 and dy > 0:
        return "corner"
    if dx > 0:
        left, right = (a, b) if a[0] < b[0] else (b, a)
        return ("x", left[2], right[0], max(a[1], b[1]), min(a[3], b[3]))
    if dy > 0:
        low, high = (a, b) if a[1] < b[1] else (b, a)
        return ("y", low[3], high[1], max(a[0], b[0]), min(a[2], b[2]))
    return None


def conductors(shapes, units):
    """The conductor of each shape: shapes of one net that touch or overlap share one."""
    parent = list(range(len(shapes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for a, b in candidate_pairs(shapes, 0, RUN_LENGTH * units):
        if shapes[a][1] == shapes[b][1] and facing(shapes[a][0], shapes[b][0]) is None:
            parent[root(a)] = root(b)
    return [root(item) for item in range(len(shapes))]


def covered(intervals):
    total, reach = 0, None
    for start, end in sorted(intervals):
        if reach is None or start > reach:
            total += end - start
            reach = end
        elif end > reach:
            total += end - reach
            reach = end
    return total


def width(box):
    return min(box[2] - box[0], box[3] - box[1])


def measure(shapes, owner, units):
    """Facing edges with a wide shape on either side, grouped by conductors and edge lines,
    and the overlaps of shapes of different nets."""
    wide = WIDE_WIDTH * units
    runs = defaultdict(list)
    overlaps = {}
    sources = [index for index, (box, _, _) in enumerate(shapes) if width(box) > wide]
    for a, b in sorted(near_pairs(shapes, sources, SEARCH * units, SEARCH * units)):
        if owner[a] == owner[b]:
            continue
        box_a, box_b = shapes[a][0], shapes[b][0]
        edges = facing(box_a, box_b)
        pair = (min(owner[a], owner[b]), max(owner[a], owner[b]))
        if edges is None:
            overlap = (max(box_a[0], box_b[0]), max(box_a[1], box_b[1]), min(box_a[2], box_b[2]), min(box_a[3], box_b[3]))
            overlaps.setdefault(pair, (a, b, overlap))
        elif edges != "corner" and edges[2] - edges[1] <= SEARCH * units:
            runs[pair + edges[:3]].append((edges[3], edges[4], a, b))
    return runs, overlaps


def box_distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def measure_fill(shapes, owner, units):
    """Fill narrower than its rule, and fill nearer than its rule to other fill or to other shapes,
    each with the least width and gaps found."""
    fills = [index for index, (_, net, _) in enumerate(shapes) if net == FILL_NET]
    narrow = [index for index in fills if width(shapes[index][0]) < round(FILL_WIDTH * units)]
    near = []
    least = {"fill": None, "other": None}
    reach = max(FILL_TO_FILL, FILL_TO_OTHER) * units
    for a, b in near_pairs(shapes, fills, reach, 4 * reach):
        both = shapes[a][1] == FILL_NET and shapes[b][1] == FILL_NET
        if both and owner[a] == owner[b]:
            continue
        distance = box_distance(shapes[a][0], shapes[b][0])
        kind = "fill" if both else "other"
        if least[kind] is None or distance < least[kind][0]:
            least[kind] = (distance, a, b)
        if distance < (FILL_TO_FILL if both else FILL_TO_OTHER) * units:
            near.append((distance, a, b))
    near.sort()
    narrowest = min((width(shapes[index][0]) for index in fills), default=None)
    return fills, narrow, near, least, narrowest


# ============================================================================
# Report
# ============================================================================

def expand(settings, name):
    """A setting with its variables and environment entries replaced."""
    value = settings[name]
    for _ in range(8):
        value = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ[match.group(1)], value)
        value = re.sub(r"\$\{?(\w+)\}?", lambda match: settings[match.group(1)], value)
    return value


def nets_of(shapes, a, b):
    nets = sorted({shapes[a][1], shapes[b][1]})
    return " and ".join(nets) if len(nets) > 1 else f"{nets[0]} (same net)"


def report_fill(shapes, owner, units):
    """Fill rules; returns the number of violations."""
    fills, narrow, near, least, narrowest = measure_fill(shapes, owner, units)
    print(f"{len(fills)} {LAYER} fill shapes; fill is at least {FILL_WIDTH} um wide and keeps {FILL_TO_FILL} um "
          f"from other fill and {FILL_TO_OTHER} um from every other {LAYER} shape")
    failures = [f"fill {text_box(shapes[index][0], units)} is {width(shapes[index][0]) / units:.3f} um wide"
                for index in narrow]
    for distance, a, b in near:
        fill, other = (a, b) if shapes[a][1] == FILL_NET else (b, a)
        what = "fill" if shapes[other][1] == FILL_NET else f"{shapes[other][1]} {shapes[other][2]}"
        failures.append(f"fill {text_box(shapes[fill][0], units)} is {distance / units:.3f} um "
                        f"from {what} {text_box(shapes[other][0], units)}")
    for message in failures[:REPORTED]:
        print("FAIL " + message)
    if len(failures) > REPORTED:
        print(f"FAIL and {len(failures) - REPORTED} more")

    def least_text(kind):
        if least[kind] is None:
            return f"none within {max(FILL_TO_FILL, FILL_TO_OTHER)} um"
        distance, a, b = least[kind]
        other = b if shapes[a][1] == FILL_NET else a
        return f"{distance / units:.3f} um" + ("" if kind == "fill" else f" ({shapes[other][1]})")

    if fills:
        print(f"narrowest fill: {narrowest / units:.3f} um; least gap of fill to fill: {least_text('fill')}, "
              f"to other shapes: {least_text('other')}")
    print(f"{len(narrow)} narrow fill shapes, {len(near)} fill gaps under their rule")
    return len(failures)


def text_box(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) and fill spacing of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--filled", action="store_true", help=f"the layout must carry {LAYER} fill in FILLS")
    args = parser.parse_args()

    try:
        layout = Layout(args.def_path, expand(read_settings(args.settings), "tech_lef"))
    except (ReadError, OSError, KeyError, ValueError, IndexError) as error:
        reason = str(error) if isinstance(error, (ReadError, OSError)) else repr(error)
        print(f"FAIL {LAYER} shapes of {args.def_path} not read: {reason}")
        print("check-tm2: FAIL")
        return 1
    shapes, units = layout.shapes, layout.units
    drawn = {net for _, net, _ in shapes if net != FILL_NET}
    print(f"{args.def_path}: {len(shapes) - layout.counts['fill']} {LAYER} shapes on {len(drawn)} nets "
          f"({layout.counts['wire']} wires, {layout.counts['via']} via boxes, {layout.counts['pin']} pin boxes)")
    print(f"rule TM2.bR: lines wider than {WIDE_WIDTH} um keep {WIDE_SPACING} um apart "
          f"where they run side by side for more than {RUN_LENGTH} um")
    if not drawn:
        print(f"FAIL no {LAYER} shape in the layout")
        print("check-tm2: FAIL")
        return 1
    if args.filled and not layout.counts["fill"]:
        print(f"FAIL no {LAYER} fill in {args.def_path}" + ("" if layout.has_fills else ", which has no FILLS section"))
        print("check-tm2: FAIL")
        return 1

    owner = conductors(shapes, units)
    runs, overlaps = measure(shapes, owner, units)
    qualifying = []
    for key, members in runs.items():
        length = covered([(start, end) for start, end, _, _ in members]) / units
        if length > RUN_LENGTH:
            qualifying.append(((key[4] - key[3]) / units, length, key, members))
    qualifying.sort(key=lambda item: (item[0], item[2]))
    violations = 0

    for a, b, box in overlaps.values():
        x0, y0, x1, y1 = [value / units for value in box]
        print(f"FAIL {nets_of(shapes, a, b)}: {shapes[a][2]} and {shapes[b][2]} overlap "
              f"at x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f}")
        violations += 1
    for gap, length, key, members in qualifying:
        if gap >= WIDE_SPACING:
            break
        axis, low, high = key[2:]
        start = min(member[0] for member in members) / units
        end = max(member[1] for member in members) / units
        across = f"{'x' if axis == 'x' else 'y'} {low / units:.3f} to {high / units:.3f}"
        along = f"{'y' if axis == 'x' else 'x'} {start:.3f} to {end:.3f}"
        print(f"FAIL {nets_of(shapes, members[0][2], members[0][3])}: {gap:.3f} um apart over {length:.3f} um "
              f"at {across}, {along}")
        violations += 1

    if qualifying:
        gap, length, _, members = qualifying[0]
        print(f"least gap under the rule: {gap:.3f} um, over {length:.3f} um ({nets_of(shapes, members[0][2], members[0][3])})")
    else:
        print(f"least gap under the rule: no wide lines side by side within {SEARCH} um")
    print(f"{len(qualifying)} edge pairs within {SEARCH} um under the rule, {violations} violations")

    if layout.counts["fill"]:
        violations += report_fill(shapes, owner, units)
    print("check-tm2: " + ("FAIL" if violations else "PASS"))
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
