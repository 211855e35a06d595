#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_em.py - electromigration of the supply, clock and signal nets
# ----------------------------------------------------------------------------

import argparse
import bisect
import csv
import itertools
import math
import re
import sys
import tomllib
from collections import defaultdict
from dataclasses import dataclass
from pathlib import Path

import em_limits
from em_limits import Item, NoLimit

VERDICT = "check-em: "

# Sources are square boxes of this side, as the sign-off's IR check draws them
SOURCE_SIZE = 20.0

# Shapes and nodes are written in um to 1 nm, so points within half of that
# count as equal
EPSILON = 0.0005

# Bucket side of the shape index (um)
BUCKET = 50.0

# Items reported per layer and from the signal part
PER_LAYER = 3
SIGNAL_REPORTED = 20

# A cell's supply pin is placed within this distance of its rail's centre
RAIL_REACH = 1.0

# The sign-off's IR run draws the cells' supply pins, which lie within half
# of the 3.78 um row from their rail's centre and on the lowest metal
PIN_REACH = 1.89
CELL_LAYER = "Metal1"

ITEMS_HEADER = ["net", "kind", "layer", "x0", "y0", "x1", "y1", "current_ma", "limit_ma", "ratio", "source"]

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class ReadError(Exception):
    pass


# ============================================================================
# Solver inputs
# ============================================================================

def read_instance_power(path, macro_mw):
    """Watts of each instance: the power run's total plus a macro's figure."""
    power = {}
    macros = defaultdict(int)
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ReadError(f"{path}: header {header} lacks instance, cell and total_w")
        total = header.index("total_w")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row[total])
            except (IndexError, ValueError):
                raise ReadError(f"{path} line {number}: cannot parse {row}")
            if not math.isfinite(watts) or watts < 0:
                raise ReadError(f"{path} line {number}: power {row[total]}")
            if row[1] in macro_mw:
                watts += macro_mw[row[1]] * 1e-3
                macros[row[1]] += 1
            power[row[0]] = watts
    for master in macro_mw:
        if not macros[master]:
            raise ReadError(f"{path}: no instance of {master}, which [power] macro_mw names")
    return power, macros


def write_inputs(args):
    with open(args.config, "rb") as handle:
        settings = tomllib.load(handle).get("power", {})
    sources = settings.get("sources", {})
    macro_mw = settings.get("macro_mw", {})
    if not sources:
        raise ReadError(f"{args.config} has no [power] sources")
    power, macros = read_instance_power(args.instances, macro_mw)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "power.tsv", "w") as handle:
        for name, watts in power.items():
            handle.write(f"{name}\t{watts!r}\n")
    print(f"instance power: {len(power)} instances, {sum(power.values()) * 1e3:.3f} mW")
    for master, count in macros.items():
        print(f"  {count} instances of {master} with {macro_mw[master]} mW each added")

    # The solver feeds the top routing layer only
    top = list(em_limits.WIRES)[-1]
    for net, points in sources.items():
        volts = 0.0 if net in args.ground else args.voltage
        lines = []
        for layer, x, y in points:
            if layer != top:
                raise ReadError(f"{args.config}: source of {net} at ({x}, {y}) is on {layer}, not {top}")
            lines.append(f"{x},{y},{SOURCE_SIZE},{volts}\n")
        with open(out / f"{net}.vsrc", "w") as handle:
            handle.writelines(lines)
        print(f"sources of {net}: {len(lines)} at {volts} V")


# ============================================================================
# Solver outputs
# ============================================================================

def read_report(path):
    """Figures of the solver's IR and EM report in its log."""
    figures = {}
    patterns = {
        "total_w": r"^Total power\s*:\s*(\S+) W",
        "maximum_a": r"^Maximum current\s*:\s*(\S+) A",
        "resistors": r"^Number of resistors\s*:\s*(\d+)",
    }
    with open(path) as handle:
        text = handle.read()
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise ReadError(f"{path}: no line for {key} in the solver's report")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise ReadError(f"{path}: cannot parse {match.group(0)}")
    return figures


def read_currents(path):
    """Wire pieces: (layer0, x0, y0, layer1, x1, y1, amperes)."""
    pieces = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise ReadError(f"{path}: header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                values = (layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(amperes))
            except ValueError:
                raise ReadError(f"{path} line {number}: cannot parse {row}")
            if not math.isfinite(sum(values[1:3]) + sum(values[4:])):
                raise ReadError(f"{path} line {number}: {row}")
            pieces.append(values)
    return pieces


def read_pin_places(path):
    """Instance supply pins that the solver loads: (instance, layer, x, y)."""
    places = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise ReadError(f"{path}: header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                places.append((row[0].replace("\\", ""), row[2], float(row[3]), float(row[4])))
            except (IndexError, ValueError):
                raise ReadError(f"{path} line {number}: cannot parse {row}")
    return places


class Wiring:
    """Drawn special wiring of one net, as flow/em.tcl writes it."""

    def __init__(self, path):
        self.wires = []       # (layer, box)
        self.vias = []        # (cut layer, x, y, cuts, box)
        self.pads = []        # (layer, box)
        self.pins = []        # (instance, pin, layer, box)
        self.sources = []     # (layer, box)
        self.instances = set()
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                try:
                    self.add(fields)
                except (ValueError, IndexError):
                    raise ReadError(f"{path} line {number}: cannot parse {line.strip()!r}")

    def add(self, fields):
        kind = fields[0]
        if kind == "wire" and len(fields) == 6:
            self.wires.append((fields[1], box_of(fields[2:6])))
        elif kind == "via" and len(fields) == 9:
            self.vias.append((fields[1], float(fields[2]), float(fields[3]), int(fields[4]), box_of(fields[5:9])))
        elif kind == "pad" and len(fields) == 6:
            self.pads.append((fields[1], box_of(fields[2:6])))
        elif kind == "pin" and len(fields) == 8:
            self.pins.append((fields[1], fields[2], fields[3], box_of(fields[4:8])))
        elif kind == "source" and len(fields) == 6:
            self.sources.append((fields[1], box_of(fields[2:6])))
        elif kind == "instance" and len(fields) == 2:
            self.instances.add(fields[1])
        else:
            raise ValueError


def box_of(fields):
    x0, y0, x1, y1 = (float(value) for value in fields)
    if x1 < x0 or y1 < y0:
        raise ValueError
    return (x0, y0, x1, y1)


def inside(box, x, y):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


def crosses(box, x0, y0, x1, y1):
    """Whether the segment meets the box."""
    low, high = 0.0, 1.0
    for start, delta, bottom, top in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if abs(delta) <= EPSILON:
            if not bottom - EPSILON <= start <= top + EPSILON:
                return False
            continue
        first, second = sorted(((bottom - EPSILON - start) / delta, (top + EPSILON - start) / delta))
        low, high = max(low, first), min(high, second)
        if low > high:
            return False
    return True


def where_piece(piece):
    return f"({piece[1]:.3f}, {piece[2]:.3f}) to ({piece[4]:.3f}, {piece[5]:.3f})"


# ============================================================================
# Shape index
# ============================================================================

class Index:
    """Boxes by layer and bucket, found by point or by segment."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, value):
        entry = (box, value)
        for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[(layer, column, row)].append(entry)

    def near(self, layer, x0, y0, x1, y1):
        return self.within(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def within(self, layer, left, bottom, right, top):
        columns = range(int((left - EPSILON) // BUCKET), int((right + EPSILON) // BUCKET) + 1)
        rows = range(int((bottom - EPSILON) // BUCKET), int((top + EPSILON) // BUCKET) + 1)
        if len(columns) == 1 and len(rows) == 1:
            return self.buckets.get((layer, columns[0], rows[0]), [])
        found = {}
        for column in columns:
            for row in rows:
                for entry in self.buckets.get((layer, column, row), ()):
                    found[id(entry)] = entry
        return list(found.values())

    def at(self, layer, x, y):
        return [value for box, value in self.near(layer, x, y, x, y) if inside(box, x, y)]


# ============================================================================
# Drawn width of a wire piece
# ============================================================================

# The solver draws a piece along the centre line of the shape that carries
# it, and shapes of the net overlap: a strap over a rail, a pin under a stub,
# a short bridge across a gap in a strap.  At each point of the piece the
# conductor is at least as wide as the widest shape there, measured across
# the piece (a bridge that crosses the piece counts with its length), and the
# piece is judged at the least such width along it.  A slanting piece, which
# the sign-off's IR run draws from a via's node to a strap's centre line or
# across a cell's supply pin, or over a bridge, takes at each point the
# narrower side of the widest shape there.  A piece with part of it on no
# drawn shape has no width.
def slanting_width(shapes, x0, y0, x1, y1):
    # Stretch of the piece, as a share of its length, within each shape
    spans = []
    for box in shapes:
        first, last = 0.0, 1.0
        for start, step, low, high in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
            if abs(step) <= EPSILON:
                if not low - EPSILON <= start <= high + EPSILON:
                    first, last = 1.0, 0.0
                continue
            enter, leave = sorted(((low - EPSILON - start) / step, (high + EPSILON - start) / step))
            first, last = max(first, enter), min(last, leave)
        if first < last:
            spans.append((first, last, min(box[2] - box[0], box[3] - box[1])))
    cuts = sorted({0.0, 1.0} | {end for first, last, _ in spans for end in (first, last) if 0.0 < end < 1.0})
    least = None
    for start, end in zip(cuts, cuts[1:]):
        point = (start + end) / 2
        widest = max((across for first, last, across in spans if first <= point <= last), default=None)
        if widest is None:
            return None
        least = widest if least is None else min(least, widest)
    return least


def drawn_width(index, layer, x0, y0, x1, y1):
    left, right = (x0, x1) if x0 <= x1 else (x1, x0)
    bottom, top = (y0, y1) if y0 <= y1 else (y1, y0)
    shapes = [box for box, _ in index.within(layer, left, bottom, right, top)
              if box[0] - EPSILON <= right and box[2] + EPSILON >= left
              and box[1] - EPSILON <= top and box[3] + EPSILON >= bottom]
    horizontal = top - bottom <= EPSILON
    vertical = right - left <= EPSILON

    # One shape under a straight piece
    if len(shapes) == 1 and horizontal != vertical:
        box = shapes[0]
        if not (inside(box, left, bottom) and inside(box, right, top)):
            return None
        return box[2] - box[0] if vertical else box[3] - box[1]
    if not (horizontal or vertical):
        return slanting_width(shapes, x0, y0, x1, y1)
    if horizontal and vertical:
        return max((min(box[2] - box[0], box[3] - box[1]) for box in shapes), default=None)

    # Each shape's stretch along the piece and width across it
    if vertical:
        low, high = bottom, top
        spans = [(box[1], box[3], box[2] - box[0]) for box in shapes]
    else:
        low, high = left, right
        spans = [(box[0], box[2], box[3] - box[1]) for box in shapes]
    cuts = sorted({low, high} | {end for first, last, _ in spans for end in (first, last) if low < end < high})
    least = None
    for start, end in zip(cuts, cuts[1:]):
        point = (start + end) / 2
        widest = max((across for first, last, across in spans if first - EPSILON <= point <= last + EPSILON),
                     default=None)
        if widest is None:
            return None
        least = widest if least is None else min(least, widest)
    return least


# ============================================================================
# Macro pin currents
# ============================================================================

# The report gives each piece's current without its direction, and the
# solver joins the shapes of one macro pin inside the macro, so current can
# enter a pin from one strap row and leave it into another.  The directions
# on the straps over a macro follow from Kirchhoff's current law at their
# nodes, which feed no instance: the currents at a node sum to zero, within
# the report's rounding, under one set of directions and its reverse only.
# Each strap row is then turned so that every macro draws its own current.
KCL_TOLERANCE = 2e-3    # share of the currents at a node
MOST_PIECES = 12        # pieces at one node
MOST_ROWS = 12          # strap rows that one group of macros shares


def node_key(layer, x, y):
    return (layer, round(x, 4), round(y, 4))


def macro_pin_currents(pieces, pins, power, voltage, tolerance):
    """Current into each macro pin (mA), the pieces that join each pin to the grid, and errors."""
    errors = []
    ends = [(node_key(*piece[0:3]), node_key(*piece[3:6])) for piece in pieces]
    at_node = defaultdict(list)
    for number, (first, second) in enumerate(ends):
        at_node[first].append(number)
        at_node[second].append(number)
    owners = {node: frozenset(pins.at(*node)) for node in at_node}

    # Joining pieces, from a pin node to a node off every pin
    joins = defaultdict(list)
    outer_of = {}
    for number, (first, second) in enumerate(ends):
        if bool(owners[first]) != bool(owners[second]):
            inner, outer = (first, second) if owners[first] else (second, first)
            outer_of[number] = (inner, outer)
            for owner in owners[inner]:
                joins[owner].append(number)
    if not joins:
        return {}, joins, errors

    # A piece whose current is within the rounding of a node's sum is left
    # out there, so its direction stays open
    node_total = {node: sum(pieces[number][6] for number in numbers) for node, numbers in at_node.items()}

    def counts_at(number, node):
        return pieces[number][6] > KCL_TOLERANCE * node_total[node] and ends[number][0] != ends[number][1]

    # Strap rows: nodes off the pins, joined by pieces of their own layer
    # that count at both ends.  A piece without current parts a row in two,
    # which are turned apart.
    row_of = {}
    rows = []
    for number, (inner, outer) in outer_of.items():
        if outer in row_of or not counts_at(number, outer):
            continue
        row_of[outer] = len(rows)
        members = [outer]
        for node in members:
            for number in at_node[node]:
                other = ends[number][1] if ends[number][0] == node else ends[number][0]
                if (other[0] == node[0] and not owners[other] and other not in row_of
                        and counts_at(number, node) and counts_at(number, other)):
                    row_of[other] = len(rows)
                    members.append(other)
        rows.append(members)

    # Directions: +1 where the current runs from a piece's first end to its
    # second
    direction = {}
    for members in rows:
        choices = {}
        for node in members:
            numbers = [number for number in at_node[node] if counts_at(number, node)]
            if len(numbers) > MOST_PIECES:
                errors.append(f"{len(numbers)} pieces at strap node {node}, too many to give directions")
                continue
            slack = KCL_TOLERANCE * node_total[node] + sum(pieces[number][6] for number in at_node[node]
                                                           if number not in numbers)
            turn = [1 if ends[number][1] == node else -1 for number in numbers]
            found = []
            for signs in itertools.product((1, -1), repeat=len(numbers)):
                if abs(sum(sign * pieces[number][6] for sign, number in zip(signs, numbers))) <= slack:
                    found.append({number: sign * side for number, sign, side in zip(numbers, signs, turn)})
            if not found:
                errors.append(f"no directions at strap node {node} sum its currents to zero")
                continue
            choices[node] = found
        if not choices:
            continue
        first = next(iter(choices))
        direction.update(choices[first][0])
        changed = True
        while changed:
            changed = False
            for node, found in choices.items():
                kept = [option for option in found
                        if all(direction.get(number, sign) == sign for number, sign in option.items())]
                if not kept:
                    errors.append(f"directions at strap node {node} disagree with its neighbours'")
                    kept = found
                choices[node] = kept
                for number, sign in kept[0].items():
                    if number not in direction and all(option[number] == sign for option in kept):
                        direction[number] = sign
                        changed = True

    # Current into each pin from each row, then each group of rows and
    # macros turned so that the macros draw their power over the voltage
    share = defaultdict(lambda: defaultdict(float))
    for number, (inner, outer) in outer_of.items():
        if not counts_at(number, outer):
            continue
        if number not in direction:
            errors.append(f"no direction for the piece {where_piece(pieces[number])} that joins a macro pin")
            continue
        into = direction[number] * (1 if ends[number][1] == inner else -1) * pieces[number][6] * 1e3
        for owner in owners[inner]:
            share[row_of[outer]][owner] += into
    group = list(range(len(rows)))

    def root(row):
        while group[row] != row:
            row = group[row]
        return row
    by_instance = defaultdict(set)
    for row, owners_of_row in share.items():
        for instance, _ in owners_of_row:
            by_instance[instance].add(row)
    for members in by_instance.values():
        members = sorted(members)
        for row in members[1:]:
            group[root(row)] = root(members[0])
    groups = defaultdict(list)
    for row in share:
        groups[root(row)].append(row)

    currents = {}
    for members in groups.values():
        instances = sorted({instance for row in members for instance, _ in share[row]})
        expected = {instance: power.get(instance, 0.0) / voltage * 1e3 for instance in instances}
        if len(members) > MOST_ROWS:
            errors.append(f"{len(members)} strap rows shared by {', '.join(instances)}, too many to turn")
            continue
        best = None
        for signs in itertools.product((1, -1), repeat=len(members) - 1):
            turns = dict(zip(members, (1,) + signs))
            drawn = {instance: sum(turns[row] * value for row in members
                                   for (owner, _), value in share[row].items() if owner == instance)
                     for instance in instances}
            cost = sum(abs(abs(drawn[instance]) - expected[instance]) for instance in instances)
            if best is None or cost < best[0]:
                best = (cost, turns, drawn)
        _, turns, drawn = best
        for instance in instances:
            if abs(abs(drawn[instance]) - expected[instance]) > tolerance * expected[instance]:
                errors.append(f"the pins of {instance} draw {abs(drawn[instance]):.4f} mA, "
                              f"its power asks {expected[instance]:.4f} mA")
            sense = 1 if drawn[instance] >= 0 else -1
            for row in members:
                for owner, value in share[row].items():
                    if owner[0] == instance:
                        currents[owner] = currents.get(owner, 0.0) + sense * turns[row] * value
    return currents, joins, errors


# ============================================================================
# Cell loads along the rails
# ============================================================================

# The solver loads each cell at the grid node next to it, so a rail piece
# between two via stacks carries only what flows past its cells.  Here each
# cell draws its current from both ends of its piece, from each end in
# proportion to its distance from the other, as on a uniform rail between
# two nodes of one voltage.  The piece is judged at its own current plus the
# larger of the two ends' shares, and a cell beyond the last stack of its
# rail loads the nearest piece at that end.
def rail_loads(wire_groups, places, power, voltage, macros):
    """Added current (mA) of each horizontal wire piece from the cells along it, cells loaded and left out."""
    rails = defaultdict(list)
    for key in wire_groups:
        layer, (x0, y0), (x1, y1) = key
        if abs(y1 - y0) <= EPSILON and x1 - x0 > EPSILON:
            rails[(layer, y0)].append((x0, x1, key))
    heights = defaultdict(list)
    for layer, y in rails:
        heights[layer].append(y)
    for values in heights.values():
        values.sort()
    for spans in rails.values():
        spans.sort()

    ends = defaultdict(lambda: [0.0, 0.0])
    loaded = 0
    left_out = []
    for instance, layer, x, y in places:
        if instance in macros:
            continue
        values = heights[layer]
        index = bisect.bisect_left(values, y - RAIL_REACH)
        near = [rail for rail in values[index:index + 3] if abs(rail - y) <= RAIL_REACH]
        if len(near) != 1:
            left_out.append(instance)
            continue
        spans = rails[(layer, near[0])]
        index = bisect.bisect_right(spans, (x, math.inf)) - 1
        x0, x1, key = min(spans[max(index, 0):index + 2], key=lambda span: max(span[0] - x, x - span[1], 0.0))
        share = min(max((x - x0) / (x1 - x0), 0.0), 1.0)
        current_ma = power.get(instance, 0.0) / voltage * 1e3
        ends[key][0] += current_ma * (1.0 - share)
        ends[key][1] += current_ma * share
        loaded += 1
    return {key: max(values) for key, values in ends.items()}, loaded, left_out


# ============================================================================
# Judged pieces
# ============================================================================

@dataclass
class Piece(Item):
    """A judged supply item, placed: a wire piece's ends or a via's centre twice."""
    source: str = "solver"
    ends: tuple = ()


class Drawn:
    """One net's drawn wiring, indexed."""

    def __init__(self, wiring):
        self.wiring = wiring
        self.shapes = Index()
        for layer, box in wiring.wires + wiring.pads:
            self.shapes.add(layer, box, box)
        for instance, pin, layer, box in wiring.pins:
            self.shapes.add(layer, box, box)
        self.vias = Index()
        for number, (cut, x, y, cuts, box) in enumerate(wiring.vias):
            self.vias.add(cut, box, number)
        self.pins = Index()
        for number, (instance, pin, layer, box) in enumerate(wiring.pins):
            self.pins.add(layer, box, (instance, pin))

        # Band of the cells' supply pins along each rail
        self.bands = Index()
        for layer, box in wiring.wires:
            if layer == CELL_LAYER and box[2] - box[0] > box[3] - box[1]:
                middle = (box[1] + box[3]) / 2
                band = (box[0], middle - PIN_REACH, box[2], middle + PIN_REACH)
                self.bands.add(layer, band, band)

    def via_of(self, cut, x0, y0, x1, y1):
        """Drawn via of a via piece: one that holds both ends, else one end, else a stretch of it."""
        near = self.vias.near(cut, x0, y0, x1, y1)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        for test in (lambda box: inside(box, x0, y0) and inside(box, x1, y1),
                     lambda box: inside(box, x0, y0) or inside(box, x1, y1),
                     lambda box: crosses(box, x0, y0, x1, y1)):
            found = [number for box, number in near if test(box)]
            if found:
                return min(found, key=lambda number: math.dist(middle, self.wiring.vias[number][1:3]))
        return None

    def in_cells(self, layer, x0, y0, x1, y1):
        return layer == CELL_LAYER and any(inside(box, x0, y0) and inside(box, x1, y1)
                                           for box, _ in self.bands.near(layer, x0, y0, x1, y1))


class Grouping:
    """Wire pieces of the same ends, taken together as one conductor, and the pieces of each via array."""

    def __init__(self, pieces, drawn):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.unmatched = defaultdict(list)
        self.errors = []
        for number, piece in enumerate(pieces):
            layer0, x0, y0, layer1, x1, y1, _ = piece
            if layer0 == layer1:
                ends = ((x0, y0), (x1, y1)) if (x0, y0) <= (x1, y1) else ((x1, y1), (x0, y0))
                self.wires[(layer0, *ends)].append(number)
                continue
            try:
                cut = em_limits.cut_between(layer0, layer1)
            except NoLimit as error:
                self.errors.append(f"{error}, piece {where_piece(piece)}")
                continue
            chosen = drawn.via_of(cut, x0, y0, x1, y1)
            if chosen is None:
                self.unmatched[f"{cut} pieces lie in no drawn via of the net"].append(piece)
                continue
            self.vias[chosen].append(number)


class Judged:
    """Items of one source's pieces, the item of each piece, and errors."""

    def __init__(self):
        self.items = []
        self.by_piece = {}
        self.errors = []
        self.in_cells = 0


# A piece off the net's drawn wiring is taken for a stretch of a cell's
# supply pin when it lies on the lowest metal within reach of one of the
# net's rails, and is judged at the layer's least width, whose limit is the
# lowest.  Any other piece off the drawn wiring fails.
def judge_pieces(net, source, pieces, grouping, drawn, scale, loads):
    judged = Judged()
    judged.errors.extend(f"{net} ({source}): {error}" for error in grouping.errors)
    unmatched = defaultdict(list, grouping.unmatched)
    for key, numbers in grouping.wires.items():
        layer, start, end = key
        piece = pieces[numbers[0]]
        current_ma = sum(pieces[number][6] for number in numbers) * 1e3 + loads.get(key, 0.0)
        width = drawn_width(drawn.shapes, layer, *start, *end)
        if width is None:
            if not drawn.in_cells(layer, *start, *end):
                unmatched[f"{layer} pieces lie on no drawn shape of the net"].append(piece)
                continue
            width = em_limits.WIRES[layer][0]
            judged.in_cells += 1
        try:
            limit_ma = em_limits.wire_limit_ma(layer, width, scale)
        except NoLimit as error:
            judged.errors.append(f"{net} ({source}): {error}, piece {where_piece(piece)}")
            continue
        item = Piece(net, "wire", layer, width, current_ma, limit_ma, where_piece(piece), source, (*start, *end))
        judged.items.append(item)
        for number in numbers:
            judged.by_piece[number] = item

    for number, members in grouping.vias.items():
        cut, x, y, cuts, box = drawn.wiring.vias[number]
        current_ma = sum(pieces[member][6] for member in members) * 1e3
        try:
            limit_ma = em_limits.cut_limit_ma(cut, cuts, scale)
        except NoLimit as error:
            judged.errors.append(f"{net} ({source}): via at ({x:.3f}, {y:.3f}): {error}")
            continue
        item = Piece(net, "via", cut, cuts, current_ma, limit_ma, f"({x:.3f}, {y:.3f})", source, (x, y, x, y))
        judged.items.append(item)
        for member in members:
            judged.by_piece[member] = item

    for what, found in unmatched.items():
        judged.errors.append(f"{net} ({source}): {len(found)} {what}, such as {where_piece(found[0])}")
    if not judged.items:
        judged.errors.append(f"{net} ({source}): no judged item")
    return judged


def judge_sources(net, source, pieces, sources, expected_ma, tolerance):
    """Current through each source: the pieces from its nodes on the source layer to the rest of the net."""
    lines = []
    errors = []
    total_ma = 0.0
    on_layer = {layer: [piece for piece in pieces if layer in (piece[0], piece[3])]
                for layer in {layer for layer, _ in sources}}
    for layer, box in sources:
        through = 0.0
        count = 0
        for piece in on_layer[layer]:
            first = piece[0] == layer and inside(box, piece[1], piece[2])
            second = piece[3] == layer and inside(box, piece[4], piece[5])
            if first != second:
                through += piece[6] * 1e3
                count += 1
        total_ma += through
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        lines.append(f"    {layer} ({centre[0]:.2f}, {centre[1]:.2f}): {through:.4f} mA through {count} pieces")
        if not count:
            errors.append(f"{net} ({source}): no current through the source at ({centre[0]:.2f}, {centre[1]:.2f})")
    deviation = (total_ma - expected_ma) / expected_ma if expected_ma > 0 else math.inf
    lines.append(f"  total through the sources {total_ma:.4f} mA against {expected_ma:.4f} mA from the power "
                 f"({deviation * 100:+.3f}%)")
    if not abs(deviation) <= tolerance:
        errors.append(f"{net} ({source}): the sources carry {total_ma:.4f} mA, the instances' power asks "
                      f"{expected_ma:.4f} mA ({deviation * 100:+.3f}%, tolerance {tolerance * 100:.2f}%)")
    return lines, errors


def read_pieces(folder, net, owner):
    """Report and pieces of one IR run, with their count checked."""
    report = read_report(folder / f"{net}.log")
    pieces = read_currents(folder / f"{net}.current.csv")
    if not pieces:
        raise ReadError(f"no piece in {folder / f'{net}.current.csv'}")
    if len(pieces) != report["resistors"]:
        raise ReadError(f"{folder / f'{net}.current.csv'} has {len(pieces)} pieces, {owner} report "
                        f"{report['resistors']:.0f} resistors")
    return report, pieces


def worst_by_layer(items):
    worst = {}
    for item in items:
        if item.layer not in worst or item.ratio > worst[item.layer].ratio:
            worst[item.layer] = item
    return worst


# ============================================================================
# One supply net
# ============================================================================

class NetResult:
    def __init__(self, net):
        self.net = net
        self.items = []
        self.errors = []
        self.lines = []


def judge_net(net, work, power, voltage, scale, tolerance, reference):
    result = NetResult(net)
    try:
        report, pieces = read_pieces(work, net, "the solver's")
        places = read_pin_places(work / f"{net}.voltage.csv")
        wiring = Wiring(work / f"{net}.wiring.tsv")
    except (ReadError, OSError) as error:
        result.errors.append(f"{net}: {error}")
        return result
    if not wiring.sources:
        result.errors.append(f"{net}: no source in {net}.wiring.tsv")
        return result
    drawn = Drawn(wiring)

    # Solver's pieces, with the cells' current added along the rails
    grouping = Grouping(pieces, drawn)
    macros = sorted({instance for instance, _, _, _ in wiring.pins})
    loads, loaded, left_out = rail_loads(grouping.wires, places, power, voltage, set(macros))
    if left_out:
        result.errors.append(f"{net}: {len(left_out)} cells have no single rail within {RAIL_REACH} um, "
                             f"such as {left_out[0]}")
    solver = judge_pieces(net, "solver", pieces, grouping, drawn, scale, loads)
    result.items.extend(solver.items)
    result.errors.extend(solver.errors)
    if not solver.items:
        return result
    by_piece = solver.by_piece

    # Expected current from the power of the net's instances
    missing = [name for name in wiring.instances if name not in power]
    if missing:
        result.errors.append(f"{net}: {len(missing)} instances on the net have no power, such as {missing[0]}")
    net_power = sum(power.get(name, 0.0) for name in wiring.instances)
    expected_ma = net_power / voltage * 1e3

    wires = [item for item in solver.items if item.kind == "wire"]
    arrays = [item for item in solver.items if item.kind == "via"]
    largest = max(piece[6] for piece in pieces) * 1e3
    out = result.lines
    out.append(f"{net}: {len(wiring.instances)} instances, {net_power * 1e3:.3f} mW, {expected_ma:.3f} mA at {voltage} V "
               f"(solver {report['total_w'] * 1e3:.3g} mW)")
    out.append(f"  {len(pieces)} pieces ({report['resistors']:.0f} resistors in the solver's report), "
               f"{len(wires)} wire pieces and {len(arrays)} via arrays judged, largest piece {largest:.3f} mA "
               f"(solver's maximum {report['maximum_a'] * 1e3:.3f} mA)")
    if loads:
        out.append(f"  {loaded} cell supply pins loaded onto {len(loads)} rail pieces "
                   f"(largest added {max(loads.values()):.4f} mA)")
    if solver.in_cells:
        out.append(f"  {solver.in_cells} {CELL_LAYER} pieces in the cells' supply pins, "
                   f"judged at the layer's least width")

    # Worst wire pieces by layer and via arrays by cut layer
    out.append(f"  worst wire pieces by layer (net, kind, layer, width, current, limit, ratio, location)")
    for layer in em_limits.WIRES:
        ranked = sorted((item for item in wires if item.layer == layer), key=lambda item: -item.ratio)
        for item in ranked[:PER_LAYER]:
            out.append("    " + item.line())
    out.append(f"  worst via array of each cut layer")
    for cut in em_limits.CUTS:
        ranked = sorted((item for item in arrays if item.layer == cut), key=lambda item: -item.ratio)
        if ranked:
            out.append("    " + ranked[0].line())

    # Current into the macros' supply pins, and the worst item on them or
    # next to them
    currents, joins, macro_errors = macro_pin_currents(pieces, drawn.pins, power, voltage, tolerance)
    result.errors.extend(f"{net}: {error}" for error in macro_errors)
    by_node = defaultdict(list)
    for number, piece in enumerate(pieces):
        by_node[node_key(*piece[0:3])].append(number)
        by_node[node_key(*piece[3:6])].append(number)
    if macros:
        out.append(f"  macro supply pins: current into each pin, through its joins to the grid (via arrays), "
                   f"against the macro's power over {voltage} V")
    for instance in macros:
        names = sorted({pin for owner, pin, _, _ in wiring.pins if owner == instance})
        parts = []
        nearby = []
        for name in names:
            numbers = joins[(instance, name)]
            arrays = {id(by_piece[number]) for number in numbers if number in by_piece}
            parts.append(f"{name} {currents.get((instance, name), 0.0):.4f} mA ({len(arrays)} joins)")
            for number in numbers:
                for end in (node_key(*pieces[number][0:3]), node_key(*pieces[number][3:6])):
                    nearby.extend(by_piece[other] for other in by_node[end] if other in by_piece)
        total = sum(currents.get((instance, name), 0.0) for name in names)
        asked = power.get(instance, 0.0) / voltage * 1e3
        out.append(f"    {instance}: {', '.join(parts)}, {total:.4f} mA against {asked:.4f} mA")
        if asked > 0 and not any((instance, name) in currents for name in names):
            result.errors.append(f"{net}: no current found into the supply pins of {instance}")
        if nearby:
            out.append("      worst on or next to them: " + max(nearby, key=lambda item: item.ratio).line())
        else:
            result.errors.append(f"{net}: no judged piece joins the supply pins of {instance}")

    # Current through each source
    out.append(f"  sources (the block's supply pins)")
    lines, errors = judge_sources(net, "solver", pieces, wiring.sources, expected_ma, tolerance)
    out.extend(lines)
    result.errors.extend(errors)

    # Sign-off's IR currents on the same drawn wiring
    reference_items = []
    if reference:
        reference_items = judge_reference(net, reference, drawn, expected_ma, scale, tolerance, result)
        result.items.extend(reference_items)

    # Both sources side by side
    out.append(f"  worst item of each layer by source (current, ratio)")
    out.append(f"    {'layer':<10} {'solver':<20} {'sign-off':<20} worse")
    by_source = [worst_by_layer(solver.items), worst_by_layer(reference_items)]
    worse = []
    for layer in list(em_limits.WIRES) + list(em_limits.CUTS):
        pair = [worst.get(layer) for worst in by_source]
        if not any(pair):
            continue
        cells = [f"{item.current_ma:9.4f} mA {item.ratio:6.3f}" if item else f"{'-':>9}" for item in pair]
        chosen = max((item for item in pair if item), key=lambda item: item.ratio)
        worse.append(chosen)
        out.append(f"    {layer:<10} {cells[0]:<20} {cells[1]:<20} {chosen.ratio:.3f} {chosen.source}")
    figure = max(worse, key=lambda item: item.ratio)
    out.append(f"  {net} figure: worst ratio {figure.ratio:.3f} from the {figure.source}, "
               f"{figure.kind} {figure.layer} {figure.where}")
    return result


# The sign-off's IR run draws the cells' supply pins and loads each cell at
# its own pins, so its rail pieces carry the cells' current without the
# solver's addition along the rails.
def judge_reference(net, folder, drawn, expected_ma, scale, tolerance, result):
    out = result.lines
    try:
        report, pieces = read_pieces(folder, net, "its")
    except (ReadError, OSError) as error:
        result.errors.append(f"{net}: sign-off's IR run not read: {error}")
        return []
    judged = judge_pieces(net, "signoff", pieces, Grouping(pieces, drawn), drawn, scale, {})
    result.errors.extend(judged.errors)
    if not judged.items:
        return []

    wires = [item for item in judged.items if item.kind == "wire"]
    arrays = [item for item in judged.items if item.kind == "via"]
    largest = max(piece[6] for piece in pieces) * 1e3
    out.append(f"  sign-off's IR run: {len(pieces)} pieces ({report['resistors']:.0f} resistors in its report), "
               f"{len(wires)} wire pieces and {len(arrays)} via arrays judged, largest piece {largest:.3f} mA "
               f"(its maximum {report['maximum_a'] * 1e3:.3f} mA)")
    if judged.in_cells:
        out.append(f"  {judged.in_cells} {CELL_LAYER} pieces in the cells' supply pins, "
                   f"judged at the layer's least width")
    out.append(f"  worst sign-off item of each layer")
    worst = worst_by_layer(judged.items)
    for layer in list(em_limits.WIRES) + list(em_limits.CUTS):
        if layer in worst:
            out.append("    " + worst[layer].line())
    out.append(f"  sign-off's sources")
    lines, errors = judge_sources(net, "signoff", pieces, drawn.wiring.sources, expected_ma, tolerance)
    out.extend(lines)
    result.errors.extend(errors)
    return judged.items


# ============================================================================
# Clock and signal nets
# ============================================================================

def judge_signal_nets(args, lines):
    errors = []
    needed = {"--def": args.def_path, "--spef": args.spef, "--activity": args.activity,
              "--lef": args.lef, "--liberty": args.liberty}
    absent = [option for option, value in needed.items() if not value]
    if absent:
        return [], [f"signal nets: {', '.join(absent)} not given"]
    paths = [args.def_path, args.spef, args.activity] + args.lef + args.liberty
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        return [], [f"signal nets: {path} is missing" for path in missing]
    try:
        from em_signal import judge_signal
    except ImportError as error:
        return [], [f"signal nets: the signal part (scripts/em_signal.py) cannot be loaded: {error}"]
    try:
        result = judge_signal(args.def_path, args.spef, args.activity, args.lef, args.liberty,
                              voltage=args.signal_voltage, scale=args.limit_scale)
    except Exception as error:
        return [], [f"signal nets: the signal part failed: {type(error).__name__}: {error}"]

    try:
        items = list(result["items"])
        counts = {key: int(result[key]) for key in ("nets", "segments", "vias")}
        errors.extend(f"signal nets: {error}" for error in result["errors"])
    except (KeyError, TypeError, ValueError) as error:
        return [], [f"signal nets: the signal part's result lacks {error}"]
    lines.append(f"signal nets: {counts['nets']} nets, {counts['segments']} wire segments and "
                 f"{counts['vias']} vias judged at {args.signal_voltage} V")
    lines.append(f"  worst {SIGNAL_REPORTED} items (net, kind, layer, width or cuts, current, limit, ratio, location)")
    for item in sorted(items, key=lambda item: -item.ratio)[:SIGNAL_REPORTED]:
        lines.append("    " + item.line())
    if counts["nets"] == 0:
        errors.append("signal nets: no net judged")
    return items, errors


# ============================================================================
# Verdict
# ============================================================================

def write_items(path, items):
    """Every judged supply piece and via array, placed, for a map."""
    with open(path, "w") as handle:
        handle.write("\t".join(ITEMS_HEADER) + "\n")
        handle.writelines(f"{item.net}\t{item.kind}\t{item.layer}\t{item.ends[0]:.3f}\t{item.ends[1]:.3f}\t"
                          f"{item.ends[2]:.3f}\t{item.ends[3]:.3f}\t{item.current_ma:.6g}\t{item.limit_ma:.6g}\t"
                          f"{item.current_ma / item.limit_ma:.6g}\t{item.source}\n"
                          for item in items if isinstance(item, Piece))


def judge(args):
    lines = []
    errors = []
    items = []
    work = Path(args.work)
    try:
        power = {}
        with open(args.power) as handle:
            for line in handle:
                name, watts = line.rstrip("\n").split("\t")
                power[name] = float(watts)
        if not power:
            raise ReadError(f"{args.power} is empty")
    except (OSError, ValueError, ReadError) as error:
        print(f"FAIL instance power not read: {error}")
        print(VERDICT + "FAIL")
        return 1

    reference = Path(args.reference_ir) if args.reference_ir else None
    for net in args.nets:
        result = judge_net(net, work, power, args.voltage, args.limit_scale, args.tolerance, reference)
        lines.extend(result.lines)
        errors.extend(result.errors)
        items.extend(result.items)
    if args.items_out:
        try:
            write_items(args.items_out, items)
        except OSError as error:
            errors.append(f"items not written: {error}")

    if args.supply_only:
        lines.append("signal nets: not judged (--supply-only)")
    else:
        signal_items, signal_errors = judge_signal_nets(args, lines)
        items.extend(signal_items)
        errors.extend(signal_errors)

    print("\n".join(lines))
    over = [item for item in items if item.ratio > 1.0]
    for item in sorted(over, key=lambda item: -item.ratio):
        print(f"FAIL over the limit ({getattr(item, 'source', 'signal')}): " + item.line())
    for error in errors:
        print("FAIL " + error)
    if args.limit_scale != 1.0:
        print(f"limits scaled by {args.limit_scale}")
    print(f"{len(items)} items judged, worst ratio {max((item.ratio for item in items), default=math.nan):.3f}")
    failed = bool(over or errors)
    print(VERDICT + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Electromigration of the supply, clock and signal nets")
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs", help="instance power and sources for the solver")
    inputs.add_argument("--config", required=True, help="sign-off configuration ([power] sources and macro_mw)")
    inputs.add_argument("--instances", required=True, help="the power run's instances.tsv")
    inputs.add_argument("--voltage", type=float, default=1.2)
    inputs.add_argument("--ground", nargs="+", default=["VSS"])
    inputs.add_argument("--out", required=True)

    check = commands.add_parser("judge", help="judge the solver's currents against the kit's limits")
    check.add_argument("--work", required=True,
                       help="folder of NET.log, NET.current.csv, NET.voltage.csv and NET.wiring.tsv")
    check.add_argument("--power", required=True, help="power.tsv of the inputs step")
    check.add_argument("--nets", nargs="+", default=["VDD", "VDD_SW", "VSS"])
    check.add_argument("--voltage", type=float, default=1.2)
    check.add_argument("--tolerance", type=float, default=0.01,
                       help="share by which the sources and each macro may miss the power")
    check.add_argument("--limit-scale", type=float, default=1.0)
    check.add_argument("--reference-ir", help="the sign-off's ir folder, whose currents are judged too")
    check.add_argument("--items-out", help="TSV of every judged supply piece and via array")
    check.add_argument("--supply-only", action="store_true")
    check.add_argument("--def", dest="def_path")
    check.add_argument("--spef")
    check.add_argument("--activity")
    check.add_argument("--lef", action="append", default=[])
    check.add_argument("--liberty", action="append", default=[])
    check.add_argument("--signal-voltage", type=float, default=1.32)
    args = parser.parse_args()

    if args.command == "inputs":
        try:
            write_inputs(args)
        except (ReadError, OSError, tomllib.TOMLDecodeError, ValueError, TypeError) as error:
            print(f"FAIL solver inputs: {error}")
            print(VERDICT + "FAIL")
            return 1
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
