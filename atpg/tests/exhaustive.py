#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# exhaustive.py - stuck-at fault classes of small scan netlists
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import re
import sys
import tomllib
from dataclasses import dataclass, field

MAX_VARIABLES = 22
CHUNK_VARIABLES = 14


class RefusedInput(Exception):
    pass


# ============================================================================
# Ternary bit vectors
# ============================================================================

# A value is a pair of lane masks (one, zero): a lane is known 1, known 0,
# or unknown when neither bit is set.  Every lane is one load and input
# vector of the enumeration.

UNKNOWN = (0, 0)


def constant(bit, full):
    return (full, 0) if bit else (0, full)


def variable_masks(count):
    width = 1 << count
    masks = []
    for index in range(count):
        run = 1 << index
        mask = ((1 << run) - 1) << run
        length = 2 * run
        while length < width:
            mask |= mask << length
            length *= 2
        masks.append(mask)
    return masks, (1 << width) - 1


def differs(good, faulty):
    return (good[0] & faulty[1]) | (good[1] & faulty[0])


def select(enable, when_one, when_zero):
    one = (enable[0] & when_one[0]) | (enable[1] & when_zero[0]) | (when_one[0] & when_zero[0])
    zero = (enable[0] & when_one[1]) | (enable[1] & when_zero[1]) | (when_one[1] & when_zero[1])
    return (one, zero)


def invert(value):
    return (value[1], value[0])


# ============================================================================
# Boolean functions
# ============================================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])(?![A-Za-z0-9_])|(?P<op>[!'*&+|^()]))")


def parse_function(text, names, where):
    tokens = []
    position = 0
    stripped = text.strip()
    while position < len(stripped):
        match = FUNCTION_TOKEN.match(stripped, position)
        if not match or match.end() == position:
            raise RefusedInput(f"{where}: unreadable function \"{text}\"")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", int(match.group("const"))))
        else:
            tokens.append(("op", match.group("op")))
    tokens.append(("end", None))
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def fail():
        raise RefusedInput(f"{where}: unreadable function \"{text}\"")

    def parse_or():
        left = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = ("or", left, parse_and())
        return left

    def starts_operand(token):
        return token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))

    def parse_and():
        left = parse_xor()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
            elif not starts_operand(peek()):
                break
            left = ("and", left, parse_xor())
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == ("op", "^"):
            take()
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take()
        if kind == "name":
            if value not in names:
                raise RefusedInput(f"{where}: function \"{text}\" names unknown pin {value}")
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                fail()
            return node
        fail()

    if peek()[0] == "end":
        fail()
    tree = parse_or()
    if peek()[0] != "end":
        fail()
    return tree


def tree_names(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_names(child, found)
    return found


def tree_value(tree, assignment):
    kind = tree[0]
    if kind == "var":
        return assignment[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - tree_value(tree[1], assignment)
    left = tree_value(tree[1], assignment)
    right = tree_value(tree[2], assignment)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def prime_cubes(minterms, count):
    """Prime implicants as (value, care) pairs; any cover gives exact ternary values."""
    full = (1 << count) - 1
    current = {(term, full) for term in minterms}
    primes = set()
    while current:
        merged = set()
        used = set()
        cubes = sorted(current)
        for first in range(len(cubes)):
            value_a, care_a = cubes[first]
            for second in range(first + 1, len(cubes)):
                value_b, care_b = cubes[second]
                if care_a != care_b:
                    continue
                difference = (value_a ^ value_b) & care_a
                if difference and difference & (difference - 1) == 0:
                    merged.add((value_a & ~difference, care_a & ~difference))
                    used.add(cubes[first])
                    used.add(cubes[second])
        primes |= current - used
        current = merged
    return sorted(primes)


def compile_ternary(cover_one, cover_zero, count):
    def term(cube):
        value, care = cube
        literals = [f"m1_{i}" if value >> i & 1 else f"m0_{i}" for i in range(count) if care >> i & 1]
        return "(" + " & ".join(literals) + ")" if literals else "ALL"

    def total(cover):
        return " | ".join(term(cube) for cube in cover) if cover else "0"

    lines = ["def evaluate(values, ALL):"]
    for i in range(count):
        lines.append(f"    one_{i}, zero_{i} = values[{i}]")
        lines.append(f"    m1_{i} = ALL ^ zero_{i}")
        lines.append(f"    m0_{i} = ALL ^ one_{i}")
    lines.append(f"    can_one = {total(cover_one)}")
    lines.append(f"    can_zero = {total(cover_zero)}")
    lines.append("    return (can_one & ~can_zero, can_zero & ~can_one)")
    namespace = {}
    exec("\n".join(lines), namespace)
    return namespace["evaluate"]


class Function:
    """One output of a cell, evaluated exactly per cell on ternary lanes."""

    def __init__(self, text, names, where):
        self.text = text
        tree = parse_function(text, names, where)
        self.support = [name for name in names if name in tree_names(tree, set())]
        count = len(self.support)
        self.table = []
        for term in range(1 << count):
            assignment = {name: term >> i & 1 for i, name in enumerate(self.support)}
            self.table.append(tree_value(tree, assignment))
        ones = [term for term, bit in enumerate(self.table) if bit]
        zeros = [term for term, bit in enumerate(self.table) if not bit]
        self.evaluate = compile_ternary(prime_cubes(ones, count), prime_cubes(zeros, count), count)

    def __call__(self, pins, full):
        return self.evaluate([pins[name] for name in self.support], full)

    def sensitive(self, pin, fixed):
        """True when some completion of the unfixed inputs lets `pin` change the output."""
        if pin not in self.support:
            return False
        position = self.support.index(pin)
        for term in range(1 << len(self.support)):
            if term >> position & 1:
                continue
            if any(name in fixed and (term >> i & 1) != fixed[name] for i, name in enumerate(self.support)):
                continue
            if self.table[term] != self.table[term | 1 << position]:
                return True
        return False

    def known(self, fixed):
        """The output value when it is the same for every completion, else None."""
        seen = set()
        for term in range(1 << len(self.support)):
            if any(name in fixed and (term >> i & 1) != fixed[name] for i, name in enumerate(self.support)):
                continue
            seen.add(self.table[term])
        return seen.pop() if len(seen) == 1 else None


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'(?P<skip>\s+|\\\n|/\*.*?\*/)|(?P<string>"(?:[^"\\]|\\.)*")|(?P<punct>[{}();:,])|(?P<word>[^\s{}();:,"]+)', re.S)


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)


def liberty_group(text, start, where):
    tokens = []
    depth = 0
    position = start
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise RefusedInput(f"{where}: unreadable Liberty text at offset {position}")
        position = match.end()
        if match.group("skip"):
            continue
        if match.group("string"):
            tokens.append(("string", match.group("string")[1:-1].replace("\\\n", " ")))
            continue
        token = match.group("punct") or match.group("word")
        tokens.append(("punct" if match.group("punct") else "word", token))
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                break
    cursor = [0]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else ("end", None)

    def statement(parent):
        name = take()[1]
        token = take()
        if token == ("punct", ":"):
            value = take()[1]
            if peek() == ("punct", ";"):
                take()
            parent.attributes[name] = value
            return
        if token != ("punct", "("):
            raise RefusedInput(f"{where}: unreadable Liberty statement {name}")
        args = []
        while peek() != ("punct", ")"):
            item = take()
            if item != ("punct", ","):
                args.append(item[1])
        take()
        if peek() == ("punct", "{"):
            take()
            group = Group(name, args)
            while peek() != ("punct", "}"):
                if peek()[0] == "end":
                    raise RefusedInput(f"{where}: unterminated Liberty group {name}")
                statement(group)
            take()
            parent.groups.append(group)
        else:
            if peek() == ("punct", ";"):
                take()
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    statement(root)
    return root.groups[0]


@dataclass
class CellModel:
    name: str
    kind: str                      # comb, flop, gate or none
    inputs: list
    outputs: list
    functions: dict = field(default_factory=dict)
    next_state: Function = None
    clocked_on: Function = None
    clear: Function = None
    preset: Function = None
    state_pins: dict = field(default_factory=dict)
    table_columns: list = field(default_factory=list)
    table_rows: list = field(default_factory=list)
    internal: str = None

    def clock_pins(self):
        pins = set()
        for function in self.functions.values():
            pins.update(name for name in function.support if name != self.internal)
        return sorted(pins)

    def latch_result(self, assignment):
        """Statetable result (L, H or N) for binary column values, or None."""
        for symbols, current, result in self.table_rows:
            if current != "-":
                continue
            if all(symbol == "-" or (symbol == "H") == bool(assignment[column])
                   for column, symbol in zip(self.table_columns, symbols)):
                return result
        return None


def read_cell(group, where):
    pins = {}
    for child in group.groups:
        if child.kind in ("bus", "bundle"):
            raise RefusedInput(f"{where}: bus pins are not modelled")
        if child.kind == "pin":
            for name in child.args:
                pins[name] = child.attributes
    inputs = [name for name, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [name for name, attributes in pins.items() if attributes.get("direction") == "output"]
    if any(attributes.get("direction") not in ("input", "output", "internal") for attributes in pins.values()):
        raise RefusedInput(f"{where}: pin direction other than input, output or internal")
    flops = [child for child in group.groups if child.kind == "ff"]
    latches = [child for child in group.groups if child.kind in ("latch", "ff_bank", "latch_bank")]
    tables = [child for child in group.groups if child.kind == "statetable"]
    cell = CellModel(group.args[0], "none", inputs, outputs)
    if latches:
        raise RefusedInput(f"{where}: latch cells are not modelled")
    if flops:
        if len(flops) != 1 or len(flops[0].args) != 2:
            raise RefusedInput(f"{where}: one ff group with two state names expected")
        ff = flops[0]
        state, state_inverted = ff.args
        cell.kind = "flop"
        for attribute in ("next_state", "clocked_on"):
            if attribute not in ff.attributes:
                raise RefusedInput(f"{where}: ff group without {attribute}")
        cell.next_state = Function(ff.attributes["next_state"], inputs, f"{where} next_state")
        cell.clocked_on = Function(ff.attributes["clocked_on"], inputs, f"{where} clocked_on")
        if "clear" in ff.attributes:
            cell.clear = Function(ff.attributes["clear"], inputs, f"{where} clear")
        if "preset" in ff.attributes:
            cell.preset = Function(ff.attributes["preset"], inputs, f"{where} preset")
        if cell.clear and cell.preset:
            raise RefusedInput(f"{where}: clear and preset together are not modelled")
        for name in outputs:
            text = pins[name].get("function", "").strip()
            if text not in (state, state_inverted):
                raise RefusedInput(f"{where}: output {name} function \"{text}\" is not the state")
            cell.state_pins[name] = text == state_inverted
    elif tables:
        table = tables[0]
        if len(tables) != 1 or len(table.args) != 2 or len(table.args[1].split()) != 1:
            raise RefusedInput(f"{where}: one statetable with one internal node expected")
        cell.kind = "gate"
        cell.table_columns = table.args[0].split()
        cell.internal = table.args[1].strip()
        if any(column not in inputs for column in cell.table_columns):
            raise RefusedInput(f"{where}: statetable column is not an input pin")
        for row in table.attributes.get("table", "").split(","):
            parts = [part.split() for part in row.split(":")]
            if len(parts) != 3 or len(parts[0]) != len(cell.table_columns) or len(parts[1]) != 1 or len(parts[2]) != 1:
                raise RefusedInput(f"{where}: unreadable statetable row \"{row.strip()}\"")
            symbols = parts[0] + parts[1] + parts[2]
            if any(symbol not in ("L", "H", "-", "N") for symbol in symbols) or parts[2][0] == "-" or "N" in symbols[:-1]:
                raise RefusedInput(f"{where}: statetable symbol other than L, H, - and N in \"{row.strip()}\"")
            cell.table_rows.append((tuple(parts[0]), parts[1][0], parts[2][0]))
        for name in outputs:
            text = pins[name].get("state_function") or pins[name].get("function")
            if not text:
                raise RefusedInput(f"{where}: output {name} has no function")
            cell.functions[name] = Function(text, inputs + [cell.internal], f"{where} pin {name}")
    elif outputs:
        cell.kind = "comb"
        for name in outputs:
            text = pins[name].get("function")
            if text is None:
                raise RefusedInput(f"{where}: output {name} has no function")
            cell.functions[name] = Function(text, inputs, f"{where} pin {name}")
    return cell


class Library:
    def __init__(self, paths):
        self.paths = paths
        self.texts = []
        for path in paths:
            try:
                self.texts.append((path, open(path).read()))
            except OSError as error:
                raise RefusedInput(f"cannot read Liberty {path}: {error}")
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        pattern = re.compile(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{')
        found = [(path, text, match.start()) for path, text in self.texts for match in pattern.finditer(text)]
        if not found:
            self.cells[name] = None
            return None
        if len(found) > 1:
            raise RefusedInput(f"cell {name} is defined {len(found)} times in the Liberty files")
        path, text, start = found[0]
        where = f"{path}: cell {name}"
        self.cells[name] = read_cell(liberty_group(text, start, where), where)
        return self.cells[name]


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(?P<number>\d+)|(?P<punct>[()\[\]:;,.])", re.S)


@dataclass
class Module:
    name: str
    ports: list
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    wires: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise RefusedInput(f"cannot read netlist {path}: {error}")
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise RefusedInput(f"{path}:{line}: unsupported netlist text \"{text[position:position + 20].strip()}\"")
        position = match.end()
        if match.group("skip"):
            continue
        line = text.count("\n", 0, match.start()) + 1
        if match.group("escaped"):
            tokens.append(("escaped", match.group("escaped")[1:], line))
        elif match.group("name"):
            tokens.append(("name", match.group("name"), line))
        elif match.group("number"):
            tokens.append(("number", int(match.group("number")), line))
        else:
            tokens.append(("punct", match.group("punct"), line))
    tokens.append(("end", None, 0))
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take(expected=None):
        token = tokens[cursor[0]]
        if expected is not None and token[1] != expected:
            raise RefusedInput(f"{path}:{token[2]}: expected \"{expected}\", found \"{token[1]}\"")
        cursor[0] += 1
        return token

    def identifier():
        token = take()
        if token[0] not in ("name", "escaped"):
            raise RefusedInput(f"{path}:{token[2]}: expected a name, found \"{token[1]}\"")
        return token[1]

    def bit_range():
        if peek()[1] != "[":
            return None
        take("[")
        msb = take()[1]
        take(":")
        lsb = take()[1]
        take("]")
        return (msb, lsb)

    def connection():
        if peek()[1] == ")":
            return None
        token = take()
        if token[0] == "escaped":
            return ("escaped", token[1])
        if token[0] != "name":
            raise RefusedInput(f"{path}:{token[2]}: unsupported connection \"{token[1]}\"")
        if peek()[1] == "[":
            take("[")
            index = take()
            if index[0] != "number":
                raise RefusedInput(f"{path}:{index[2]}: unsupported bit select")
            take("]")
            return ("bit", token[1], index[1])
        return ("name", token[1])

    modules = {}
    while peek()[0] != "end":
        take("module")
        name = identifier()
        ports = []
        take("(")
        while peek()[1] != ")":
            ports.append(identifier())
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        module = Module(name, ports)
        while peek()[1] != "endmodule":
            keyword = take()
            if keyword[0] == "end":
                raise RefusedInput(f"{path}: module {name} has no endmodule")
            if keyword[1] in ("input", "output", "inout", "wire"):
                width = bit_range()
                names = [identifier()]
                while peek()[1] == ",":
                    take(",")
                    names.append(identifier())
                take(";")
                for item in names:
                    if keyword[1] == "wire":
                        module.wires[item] = width
                    else:
                        module.directions[item] = keyword[1]
                        module.ranges[item] = width
                continue
            if keyword[0] not in ("name", "escaped") or keyword[1] in ("assign", "reg", "always", "parameter"):
                raise RefusedInput(f"{path}:{keyword[2]}: unsupported statement \"{keyword[1]}\"")
            instance = identifier()
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = identifier()
                take("(")
                pins[pin] = connection()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((keyword[1], instance, pins, keyword[2]))
        take("endmodule")
        if name in modules:
            raise RefusedInput(f"{path}: module {name} defined twice")
        for port in ports:
            if port not in module.directions:
                raise RefusedInput(f"{path}: port {port} of module {name} has no direction")
        modules[name] = module
    return modules


def range_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


@dataclass
class Instance:
    index: int
    name: str
    cell: str
    model: CellModel
    black_box: bool
    pins: dict
    directions: dict


@dataclass
class Design:
    top: str
    path: str
    sha256: str
    inputs: list
    outputs: list
    instances: list
    drivers: dict
    loads: dict
    output_ports: dict
    nets: list


def read_design(path, top, library, black_boxes):
    modules = read_verilog(path)
    if top not in modules:
        raise RefusedInput(f"{path}: no module {top}")
    module = modules[top]
    buses = {name: width for name, width in list(module.ranges.items()) + list(module.wires.items()) if width is not None}
    inputs, outputs = [], []
    for port in module.ports:
        direction = module.directions[port]
        if direction == "inout":
            raise RefusedInput(f"{path}: inout port {port} is not modelled")
        (inputs if direction == "input" else outputs).extend(range_bits(port, module.ranges[port]))
    port_bits = set(inputs) | set(outputs)

    def net_name(item, where):
        kind = item[0]
        if kind == "escaped":
            name = item[1]
            base = name.split("[")[0]
            if base in buses and name in range_bits(base, buses[base]):
                raise RefusedInput(f"{where}: escaped net {name} clashes with a bus bit")
            return name
        if kind == "bit":
            if item[1] not in buses or f"{item[1]}[{item[2]}]" not in range_bits(item[1], buses[item[1]]):
                raise RefusedInput(f"{where}: bit {item[1]}[{item[2]}] outside its declared range")
            return f"{item[1]}[{item[2]}]"
        if item[1] in buses:
            raise RefusedInput(f"{where}: whole bus {item[1]} on a single pin")
        return item[1]

    instances = []
    drivers = {}
    loads = {}
    for bit in inputs:
        drivers[bit] = ("port", bit)
    names = set()
    for cell, name, connections, line in module.instances:
        where = f"{path}:{line}: instance {name}"
        if name in names:
            raise RefusedInput(f"{where}: instance name used twice")
        names.add(name)
        model = library.cell(cell)
        black_box = any(fnmatch.fnmatchcase(cell, pattern) for pattern in black_boxes)
        if black_box:
            if cell in modules:
                definition = modules[cell]
                directions = {}
                for port in definition.ports:
                    if definition.ranges[port] is not None:
                        raise RefusedInput(f"{where}: black box {cell} has a bus port {port}")
                    directions[port] = definition.directions[port]
            elif model is not None:
                directions = {pin: "input" for pin in model.inputs}
                directions.update({pin: "output" for pin in model.outputs})
            else:
                raise RefusedInput(f"{where}: black box {cell} has no pin directions")
            model = None
        elif model is None:
            if cell in modules:
                raise RefusedInput(f"{where}: module {cell} is not a black box and hierarchy is not modelled")
            raise RefusedInput(f"{where}: cell {cell} is in no Liberty file")
        else:
            directions = {pin: "input" for pin in model.inputs}
            directions.update({pin: "output" for pin in model.outputs})
        pins = {}
        for pin, item in connections.items():
            if pin not in directions:
                raise RefusedInput(f"{where}: {cell} has no pin {pin}")
            pins[pin] = None if item is None else net_name(item, where)
        instance = Instance(len(instances), name, cell, model, black_box, pins, directions)
        if model is not None and model.kind == "none":
            for pin, net in pins.items():
                if net is not None:
                    loads.setdefault(net, []).append((instance.index, pin))
            instances.append(instance)
            continue
        for pin, direction in directions.items():
            net = pins.get(pin)
            if direction == "input":
                if net is None:
                    raise RefusedInput(f"{where}: input pin {pin} is not connected")
                loads.setdefault(net, []).append((instance.index, pin))
            elif net is not None:
                if net in drivers:
                    raise RefusedInput(f"{where}: net {net} has a second driver")
                if net in inputs:
                    raise RefusedInput(f"{where}: output pin {pin} drives input port {net}")
                drivers[net] = ("pin", instance.index, pin)
        instances.append(instance)
    output_ports = {}
    for bit in outputs:
        if bit not in drivers:
            raise RefusedInput(f"{path}: output port {bit} is not driven")
        output_ports[bit] = bit
    for net in loads:
        if net not in drivers:
            raise RefusedInput(f"{path}: net {net} has loads and no driver")
    nets = sorted(set(drivers) | set(loads) | port_bits)
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    return Design(top, path, digest, inputs, outputs, instances, drivers, loads, output_ports, nets)


# ============================================================================
# Protocol
# ============================================================================

@dataclass
class Protocol:
    clocks: list
    scan_in: str
    scan_out: str
    black_boxes: list
    shift: dict
    capture: dict
    after_reset: bool = False


def read_protocol(path):
    try:
        data = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise RefusedInput(f"cannot read protocol {path}: {error}")
    for key in ("clocks", "scan_in", "scan_out", "shift", "capture"):
        if key not in data:
            raise RefusedInput(f"{path}: no {key}")
    values = {}
    for mode in ("shift", "capture"):
        values[mode] = {}
        for pin, value in data[mode].items():
            if value not in (0, 1):
                raise RefusedInput(f"{path}: [{mode}] {pin} must be 0 or 1")
            values[mode][pin] = int(value)
    after_reset = data.get("chain_test", {}).get("after_reset", False)
    if not isinstance(after_reset, bool):
        raise RefusedInput(f"{path}: [chain_test] after_reset must be true or false")
    return Protocol(list(data["clocks"]), data["scan_in"], data["scan_out"], list(data.get("black_boxes", [])),
                    values["shift"], values["capture"], after_reset), data.get("top")


# ============================================================================
# Simulator
# ============================================================================

@dataclass(frozen=True)
class Fault:
    site: str
    value: int
    kind: str          # net, pin, port or none
    net: str = None
    instance: int = None
    pin: str = None
    black_box: bool = False


@dataclass
class Cycle:
    low: dict
    high: dict
    low_latches: dict
    latches: dict
    controls: list
    held: list
    state: list


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str
    cells: list
    flops: list
    inverting: bool
    clock: str


class Simulator:
    def __init__(self, design, protocol):
        self.design = design
        self.protocol = protocol
        for pin in protocol.clocks + list(protocol.shift) + list(protocol.capture):
            if pin not in design.inputs:
                raise RefusedInput(f"protocol pin {pin} is not an input port of {design.top}")
        self.flops = [instance for instance in design.instances if instance.model and instance.model.kind == "flop"]
        self.flop_slot = {instance.index: slot for slot, instance in enumerate(self.flops)}
        self.black_boxes = [instance for instance in design.instances if instance.black_box]
        self.box_outputs = [(instance.index, pin, net) for instance in self.black_boxes
                            for pin, net in sorted(instance.pins.items())
                            if instance.directions[pin] == "output" and net is not None]
        self.box_inputs = [(instance.index, pin, net) for instance in self.black_boxes
                           for pin, net in sorted(instance.pins.items()) if instance.directions[pin] == "input"]
        self.steps = self.order_steps()
        self.clock_cone = self.cone_of([net for net in protocol.clocks])
        self.clock_nets = set(protocol.clocks)
        for instance in self.steps:
            if instance.index in self.clock_cone:
                self.clock_nets.update(net for pin, net in instance.pins.items()
                                       if pin in instance.model.outputs and net)
        self.cones = {}

    def order_steps(self):
        design = self.design
        pending = [instance for instance in design.instances
                   if instance.model and instance.model.kind in ("comb", "gate")]
        ready_nets = set(design.inputs)
        for instance in self.flops:
            ready_nets.update(net for pin, net in instance.pins.items() if pin in instance.model.outputs and net)
        for index, pin, net in self.box_outputs:
            ready_nets.add(net)
        ordered = []
        while pending:
            progress = []
            for instance in pending:
                if all(instance.pins[pin] in ready_nets for pin in instance.model.inputs):
                    progress.append(instance)
            if not progress:
                names = ", ".join(instance.name for instance in pending[:5])
                raise RefusedInput(f"combinational loop or undriven input through {names}")
            for instance in progress:
                ordered.append(instance)
                ready_nets.update(net for pin, net in instance.pins.items() if pin in instance.model.outputs and net)
            pending = [instance for instance in pending if instance not in progress]
        return ordered

    def cone_of(self, nets):
        reached = set(nets)
        cone = set()
        for instance in self.steps:
            if any(instance.pins[pin] in reached for pin in instance.model.inputs):
                cone.add(instance.index)
                reached.update(net for pin, net in instance.pins.items() if pin in instance.model.outputs and net)
        return cone

    # ---------------------------------------------------------------- faults

    def faults(self):
        faults = []
        for bit in self.design.inputs:
            for value in (0, 1):
                faults.append(Fault(bit, value, "net", net=bit))
        for bit in self.design.outputs:
            for value in (0, 1):
                faults.append(Fault(bit, value, "port", net=bit))
        for instance in self.design.instances:
            if instance.model is not None and instance.model.kind == "none":
                continue
            for pin in sorted(instance.directions):
                net = instance.pins.get(pin)
                for value in (0, 1):
                    site = f"{instance.name}/{pin}"
                    if instance.directions[pin] == "input":
                        faults.append(Fault(site, value, "pin", instance=instance.index, pin=pin,
                                            black_box=instance.black_box))
                    elif net is None:
                        faults.append(Fault(site, value, "none", instance=instance.index, pin=pin,
                                            black_box=instance.black_box))
                    else:
                        faults.append(Fault(site, value, "net", net=net, instance=instance.index, pin=pin,
                                            black_box=instance.black_box))
        return faults

    # ------------------------------------------------------------ evaluation

    def pin_values(self, instance, values, fault, full):
        pins = {pin: values[instance.pins[pin]] for pin in instance.model.inputs}
        if fault is not None and fault.kind == "pin" and fault.instance == instance.index:
            pins[fault.pin] = constant(fault.value, full)
        return pins

    def assign(self, values, net, value, fault, full):
        if fault is not None and fault.kind == "net" and fault.net == net:
            value = constant(fault.value, full)
        values[net] = value

    def evaluate_gate(self, instance, pins, previous, full):
        model = instance.model
        can_one = can_zero = 0
        maybe_previous = (full ^ previous[1], full ^ previous[0])
        for symbols, current, result in model.table_rows:
            match = full
            for column, symbol in zip(model.table_columns, symbols):
                if symbol == "L":
                    match &= full ^ pins[column][0]
                elif symbol == "H":
                    match &= full ^ pins[column][1]
            if current == "L":
                match &= maybe_previous[1]
            elif current == "H":
                match &= maybe_previous[0]
            if result == "H":
                can_one |= match
            elif result == "L":
                can_zero |= match
            else:
                can_one |= match & maybe_previous[0]
                can_zero |= match & maybe_previous[1]
        return (can_one & ~can_zero, can_zero & ~can_one)

    def evaluate(self, full, values, previous, fault, only=None, into=None):
        """One phase over the ordered cells; `only` limits it to a set of cells."""
        latches = dict(previous) if into is None else into
        for instance in self.steps:
            if only is not None and instance.index not in only:
                continue
            pins = self.pin_values(instance, values, fault, full)
            model = instance.model
            if model.kind == "gate":
                state = self.evaluate_gate(instance, pins, previous.get(instance.index, UNKNOWN), full)
                latches[instance.index] = state
                pins[model.internal] = state
            for pin in model.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    self.assign(values, net, model.functions[pin](pins, full), fault, full)
        return latches

    def load_sources(self, full, values, inputs, clock_bit, state, boxes, fault):
        for bit in self.design.inputs:
            if bit in self.protocol.clocks:
                value = constant(clock_bit, full)
            else:
                value = inputs.get(bit, UNKNOWN)
            self.assign(values, bit, value, fault, full)
        for slot, instance in enumerate(self.flops):
            for pin, inverted in instance.model.state_pins.items():
                net = instance.pins.get(pin)
                if net is not None:
                    self.assign(values, net, invert(state[slot]) if inverted else state[slot], fault, full)
        for index, pin, net in self.box_outputs:
            self.assign(values, net, boxes.get(net, UNKNOWN), fault, full)

    def control(self, slot, values, fault, full):
        instance = self.flops[slot]
        model = instance.model
        pins = self.pin_values(instance, values, fault, full)
        clear = model.clear(pins, full) if model.clear else (0, full)
        preset = model.preset(pins, full) if model.preset else (0, full)
        return (clear, preset)

    def capture(self, slot, low, high, held, controls, fault, full):
        instance = self.flops[slot]
        model = instance.model
        low_pins = self.pin_values(instance, low, fault, full)
        high_pins = self.pin_values(instance, high, fault, full)
        clock_low = model.clocked_on(low_pins, full)
        clock_high = model.clocked_on(high_pins, full)
        edge = (clock_low[1] & clock_high[0], clock_low[0] | clock_high[1])
        captured = select(edge, model.next_state(low_pins, full), held)
        clear, preset = controls
        captured = (clear[1] & captured[0], clear[0] | captured[1])
        return (preset[0] | captured[0], preset[1] & captured[1])

    def cone(self, fault):
        """Cells, nets and flops that a fault can change within one cycle."""
        if fault in self.cones:
            return self.cones[fault]
        nets = {fault.net} if fault.kind == "net" else set()
        start = {fault.instance} if fault.kind == "pin" else set()
        steps = set()
        for instance in self.steps:
            if instance.index in start or any(instance.pins[pin] in nets for pin in instance.model.inputs):
                steps.add(instance.index)
                nets.update(net for pin, net in instance.pins.items() if pin in instance.model.outputs and net)
        flops = [slot for slot, instance in enumerate(self.flops)
                 if instance.index in start or any(instance.pins[pin] in nets for pin in instance.model.inputs)]
        clocked = bool(steps & self.clock_cone) or bool(nets & self.clock_nets)
        self.cones[fault] = (steps, nets, flops, clocked)
        return self.cones[fault]

    def cycle(self, full, inputs, state, latches, boxes, fault, good=None, clocked=True):
        """One clock cycle: low phase, asynchronous clear, rising edge.

        With `good`, the good machine's cycle from the same state and inputs,
        only the fault's cone is evaluated again.  Without `clocked` the
        clocks stay low and the cycle ends after the asynchronous controls.
        """
        if good is not None and fault is not None and clocked:
            result = self.cone_cycle(full, state, latches, fault, good)
            if result is not None:
                return result
        values = {}
        self.load_sources(full, values, inputs, 0, state, boxes, fault)
        low_latches = self.evaluate(full, values, latches, fault)
        controls = [self.control(slot, values, fault, full) for slot in range(len(self.flops))]
        held = state
        if any(clear != (0, full) or preset != (0, full) for clear, preset in controls):
            held = []
            for slot, (clear, preset) in enumerate(controls):
                value = state[slot]
                value = (clear[1] & value[0], clear[0] | value[1])
                held.append((preset[0] | value[0], preset[1] & value[1]))
            values = {}
            self.load_sources(full, values, inputs, 0, held, boxes, fault)
            low_latches = self.evaluate(full, values, latches, fault)
            if [self.control(slot, values, fault, full) for slot in range(len(self.flops))] != controls:
                raise RefusedInput("an asynchronous clear or preset depends on the state it sets")
        if not clocked:
            return Cycle(values, values, low_latches, low_latches, controls, held, list(held))
        high = dict(values)
        for bit in self.protocol.clocks:
            self.assign(high, bit, constant(1, full), fault, full)
        high_latches = self.evaluate(full, high, low_latches, fault, only=self.clock_cone)
        new_state = [self.capture(slot, values, high, held[slot], controls[slot], fault, full)
                     for slot in range(len(self.flops))]
        return Cycle(values, high, low_latches, high_latches, controls, held, new_state)

    def cone_cycle(self, full, state, latches, fault, good):
        steps, nets, flops, clocked = self.cone(fault)
        values = dict(good.low)
        if fault.kind == "net" and fault.net in values:
            values[fault.net] = constant(fault.value, full)
        low_latches = self.evaluate(full, values, latches, fault, only=steps, into=dict(good.low_latches))
        controls = list(good.controls)
        for slot in flops:
            controls[slot] = self.control(slot, values, fault, full)
            if controls[slot] != good.controls[slot]:
                return None
        if clocked:
            high = dict(values)
            for bit in self.protocol.clocks:
                self.assign(high, bit, constant(1, full), fault, full)
            high_latches = self.evaluate(full, high, low_latches, fault, only=self.clock_cone)
            flops = range(len(self.flops))
        else:
            high = dict(good.high)
            for net in nets:
                high[net] = values[net]
            high_latches = good.latches
        new_state = list(good.state)
        for slot in flops:
            new_state[slot] = self.capture(slot, values, high, good.held[slot], controls[slot], fault, full)
        return Cycle(values, high, low_latches, high_latches, controls, good.held, new_state)

    def observe(self, values, fault, full):
        outputs = {}
        for bit in self.design.outputs:
            value = values[bit]
            if fault is not None and fault.kind == "port" and fault.net == bit:
                value = constant(fault.value, full)
            outputs[bit] = value
        return outputs

    def register_observations(self, values, fault, full, slots):
        """The next state, clear and preset functions of the flops in `slots`,
        each on its own whatever the clock does in the cycle, and the enable
        pins of every clock gate, as the redundancy class compares them."""
        seen = []
        for slot in slots:
            instance = self.flops[slot]
            model = instance.model
            pins = self.pin_values(instance, values, fault, full)
            for function in (model.next_state, model.clear, model.preset):
                if function is not None:
                    seen.append(function(pins, full))
        for instance in self.steps:
            if instance.model.kind != "gate":
                continue
            for pin, net in sorted(instance.pins.items()):
                if net is None or pin not in instance.model.inputs or net in self.clock_nets:
                    continue
                value = values[net]
                if fault is not None and fault.kind == "pin" and fault.instance == instance.index and fault.pin == pin:
                    value = constant(fault.value, full)
                seen.append(value)
        return seen

    def box_observations(self, values, fault, full):
        seen = []
        for index, pin, net in self.box_inputs:
            value = values[net]
            if fault is not None and fault.kind == "pin" and fault.instance == index and fault.pin == pin:
                value = constant(fault.value, full)
            seen.append(value)
        return seen


# ============================================================================
# Scan chains
# ============================================================================

def trace_chains(simulator):
    design = simulator.design
    protocol = simulator.protocol
    fixed_ports = {bit: protocol.shift.get(bit, 0) for bit in design.inputs if bit not in protocol.clocks}
    known = structural_constants(simulator, fixed_ports)
    scan_in_bits = sorted((bit for bit in design.inputs if bit.startswith(protocol.scan_in + "[")),
                          key=lambda bit: int(bit.split("[")[1][:-1]))
    scan_out_bits = {bit for bit in design.outputs if bit.startswith(protocol.scan_out + "[")}
    if not scan_in_bits:
        raise RefusedInput(f"no scan input port {protocol.scan_in}")
    chains = []
    for bit in scan_in_bits:
        number = int(bit.split("[")[1][:-1])
        target = f"{protocol.scan_out}[{number}]"
        if target not in scan_out_bits:
            raise RefusedInput(f"chain {number}: no port {target}")
        paths = []

        def follow(net, flops, inverting, visited):
            if net == target:
                paths.append((list(flops), inverting))
            for index, pin in design.loads.get(net, []):
                instance = design.instances[index]
                if instance.black_box or instance.model.kind in ("none", "gate"):
                    continue
                fixed = {name: known[instance.pins[name]] for name in instance.model.inputs
                         if name != pin and known.get(instance.pins[name]) is not None}
                if instance.model.kind == "flop":
                    function = instance.model.next_state
                    low = function.known({**fixed, pin: 0})
                    high = function.known({**fixed, pin: 1})
                    if instance.index in visited or low is None or high is None or low == high:
                        continue
                    for out_pin, inverted in instance.model.state_pins.items():
                        out_net = instance.pins.get(out_pin)
                        if out_net is not None:
                            follow(out_net, flops + [instance.index], inverting ^ (low == 1) ^ inverted,
                                   visited | {instance.index})
                    continue
                for out_pin, function in instance.model.functions.items():
                    out_net = instance.pins.get(out_pin)
                    if out_net is None or (instance.index, out_pin) in visited:
                        continue
                    low = function.known({**fixed, pin: 0})
                    high = function.known({**fixed, pin: 1})
                    if low is None or high is None or low == high:
                        continue
                    follow(out_net, flops, inverting ^ (low == 1), visited | {(instance.index, out_pin)})

        follow(bit, [], False, frozenset())
        if not paths:
            raise RefusedInput(f"chain {number}: {bit} reaches no {protocol.scan_out} port")
        if len(paths) > 1:
            raise RefusedInput(f"chain {number}: {bit} reaches {target} by {len(paths)} paths")
        flops, inverting = paths[0]
        if not flops:
            raise RefusedInput(f"chain {number}: {bit} reaches {target} through no flop")
        clocks = {clock_source(simulator, design.instances[index]) for index in flops}
        if len(clocks) != 1:
            raise RefusedInput(f"chain {number}: cells on clocks {sorted(clocks)}")
        chains.append(Chain(number, bit, target, [design.instances[index].name for index in flops],
                            [simulator.flop_slot[index] for index in flops], inverting, clocks.pop()))
    return chains


def clock_source(simulator, instance):
    design = simulator.design
    pins = instance.model.clocked_on.support
    if len(pins) != 1:
        raise RefusedInput(f"{instance.name}: clock of more than one pin")
    net = instance.pins[pins[0]]
    for _ in range(len(design.instances) + 1):
        driver = design.drivers.get(net)
        if driver is None:
            raise RefusedInput(f"{instance.name}: clock net {net} has no driver")
        if driver[0] == "port":
            if net not in simulator.protocol.clocks:
                raise RefusedInput(f"{instance.name}: clock from {net}, which is no protocol clock")
            return net
        source = design.instances[driver[1]]
        if source.black_box:
            raise RefusedInput(f"{instance.name}: clock from black box {source.name}")
        if source.model.kind == "gate":
            clock_pins = source.model.clock_pins()
            if len(clock_pins) != 1:
                raise RefusedInput(f"{source.name}: clock gate with {len(clock_pins)} clock pins")
            net = source.pins[clock_pins[0]]
            continue
        function = source.model.functions[driver[2]]
        if len(function.support) != 1 or function.table != [0, 1]:
            raise RefusedInput(f"{instance.name}: clock through {source.cell} {source.name}")
        net = source.pins[function.support[0]]
    raise RefusedInput(f"{instance.name}: clock path does not end")


# ============================================================================
# Structure
# ============================================================================

def structural_constants(simulator, fixed_ports):
    """Nets held constant by tie cells and the given ports, everything else unknown."""
    full = 1
    values = {}
    for bit in simulator.design.inputs:
        values[bit] = constant(fixed_ports[bit], full) if bit in fixed_ports else UNKNOWN
    for instance in simulator.flops:
        for pin in instance.model.state_pins:
            if instance.pins.get(pin):
                values[instance.pins[pin]] = UNKNOWN
    for index, pin, net in simulator.box_outputs:
        values[net] = UNKNOWN
    simulator.evaluate(full, values, {}, None)
    return {net: (1 if value == (1, 0) else 0 if value == (0, 1) else None) for net, value in values.items()}


class Structure:
    """Tied, unused and blocked sites, with tie cells alone or with the capture constants too."""

    def __init__(self, simulator, chains, fixed_ports, observe_boxes=True, sequential=True):
        self.simulator = simulator
        design = simulator.design
        self.known = structural_constants(simulator, fixed_ports)
        scan_flops = {simulator.flops[slot].index for chain in chains for slot in chain.flops}
        self.observed_nets = set(design.outputs)
        self.observed_pins = set()
        for instance in simulator.flops:
            if instance.index in scan_flops:
                self.observed_pins.update((instance.index, pin) for pin in instance.model.inputs)
        if observe_boxes:
            self.observed_pins.update((index, pin) for index, pin, net in simulator.box_inputs)
        changed = True
        while changed:
            changed = False
            for instance in design.instances:
                if instance.black_box or instance.model.kind == "none":
                    continue
                if instance.model.kind == "flop" and (instance.index in scan_flops or not sequential):
                    continue
                outputs = [instance.pins.get(pin) for pin in instance.model.outputs]
                if any(net in self.observed_nets for net in outputs if net):
                    for pin in instance.model.inputs:
                        if (instance.index, pin) not in self.observed_pins:
                            self.observed_pins.add((instance.index, pin))
                            changed = True
            for net, net_loads in design.loads.items():
                if net not in self.observed_nets and any(load in self.observed_pins for load in net_loads):
                    self.observed_nets.add(net)
                    changed = True
        self.scan_flops = scan_flops
        self.sequential = sequential
        self.reach = self.propagation()

    def fixed_pins(self, instance, skip):
        return {pin: self.known[instance.pins[pin]] for pin in instance.model.inputs
                if pin != skip and self.known.get(instance.pins[pin]) is not None}

    def passes(self, instance, pin):
        """Output nets that an effect on `pin` can reach past the tied side inputs."""
        model = instance.model
        fixed = self.fixed_pins(instance, pin)
        reached = []
        if model.kind == "flop":
            if instance.index in self.scan_flops or not self.sequential:
                return reached
            clock_free = model.clocked_on.known(self.fixed_pins(instance, None)) is None
            active = (clock_free and model.next_state.sensitive(pin, fixed)) or model.clocked_on.sensitive(pin, fixed)
            for control in (model.clear, model.preset):
                active = active or (control is not None and control.sensitive(pin, fixed))
            if active:
                reached = [instance.pins[name] for name in model.state_pins if instance.pins.get(name)]
            return reached
        if model.kind == "gate":
            outputs = [instance.pins[name] for name in model.outputs if instance.pins.get(name)]
            if pin in model.clock_pins():
                return outputs
            columns = {name: value for name, value in fixed.items() if name in model.table_columns}
            columns.update({name: 0 for name in model.clock_pins()})
            free = [name for name in model.table_columns if name not in columns and name != pin]
            for term in range(1 << len(free)):
                assignment = {**columns, **{name: term >> i & 1 for i, name in enumerate(free)}}
                results = {model.latch_result({**assignment, pin: value}) for value in (0, 1)}
                if len(results) > 1:
                    return outputs
            return []
        for out_pin, function in model.functions.items():
            if instance.pins.get(out_pin) and function.sensitive(pin, fixed):
                reached.append(instance.pins[out_pin])
        return reached

    def pin_observed(self, instance, pin):
        if instance.black_box:
            return (instance.index, pin) in self.observed_pins
        if instance.index not in self.scan_flops:
            return False
        model = instance.model
        fixed = self.fixed_pins(instance, pin)
        for function in (model.next_state, model.clocked_on, model.clear, model.preset):
            if function is not None and function.sensitive(pin, fixed):
                return True
        return False

    def propagation(self):
        """Nets from which an effect can reach an observation point."""
        design = self.simulator.design
        good = set(self.observed_nets & set(design.outputs))
        changed = True
        while changed:
            changed = False
            for net, net_loads in design.loads.items():
                if net in good:
                    continue
                for index, pin in net_loads:
                    instance = design.instances[index]
                    if instance.model is not None and instance.model.kind == "none":
                        continue
                    if (instance.black_box or instance.index in self.scan_flops) and self.pin_observed(instance, pin):
                        good.add(net)
                        changed = True
                        break
                    if not instance.black_box and any(out in good for out in self.passes(instance, pin)):
                        good.add(net)
                        changed = True
                        break
        return good

    def site_value(self, fault):
        design = self.simulator.design
        if fault.kind in ("net", "port"):
            return self.known.get(fault.net)
        instance = design.instances[fault.instance]
        if fault.kind == "pin":
            return self.known.get(instance.pins[fault.pin])
        if instance.black_box:
            return None
        model = instance.model
        if model.kind == "comb":
            return model.functions[fault.pin].known(self.fixed_pins(instance, None))
        return None

    def unused(self, fault):
        if fault.kind == "port":
            return False
        if fault.kind == "none":
            return True
        if fault.kind == "net":
            return fault.net not in self.observed_nets
        return (fault.instance, fault.pin) not in self.observed_pins

    def tied(self, fault):
        return self.site_value(fault) == fault.value

    def blocked(self, fault):
        design = self.simulator.design
        if fault.kind == "port":
            return False
        if fault.kind == "none":
            return True
        if fault.kind == "net":
            return fault.net not in self.reach
        instance = design.instances[fault.instance]
        if instance.black_box or instance.index in self.scan_flops:
            return not self.pin_observed(instance, fault.pin)
        return not any(net in self.reach for net in self.passes(instance, fault.pin))


# ============================================================================
# Reference classes
# ============================================================================

# Reset before scan entry, with the clocks stopped: pin values and cycles.
# Inputs not named stay 0.
TEST_SETUP = [
    ({"scan_mode": 0, "scan_en": 0, "pc_iso_en": 0, "rst_n": 0, "tx_rst_n": 0}, 4),
    ({"scan_mode": 1, "scan_en": 1, "pc_iso_en": 0, "rst_n": 0, "tx_rst_n": 0}, 1),
    ({"scan_mode": 1, "scan_en": 1, "pc_iso_en": 0, "rst_n": 1, "tx_rst_n": 1}, 1),
]


@dataclass
class Step:
    inputs: dict       # input bit: 0, 1 or None for unknown
    clocked: bool
    strobes: list      # (output bit, expected bit, description)
    owner: int         # pattern whose strobes these are


def flush_loads(chains):
    return [("0011" * (len(chain.flops) // 4 + 1))[:len(chain.flops)] for chain in chains]


class Reference:
    def __init__(self, netlist, top, liberty, protocol_path):
        self.protocol, protocol_top = read_protocol(protocol_path)
        if protocol_top is not None and protocol_top != top:
            raise RefusedInput(f"protocol top {protocol_top} is not {top}")
        self.library = Library(liberty)
        self.design = read_design(netlist, top, self.library, self.protocol.black_boxes)
        self.simulator = Simulator(self.design, self.protocol)
        self.chains = trace_chains(self.simulator)
        self.faults = self.simulator.faults()
        self.scan_slots = [slot for chain in self.chains for slot in chain.flops]
        clocks = set(self.protocol.clocks)
        self.free_inputs = [bit for bit in self.design.inputs if bit not in clocks and bit not in self.protocol.capture]
        self.constrained_inputs = [bit for bit in self.design.inputs if bit in self.protocol.capture]
        self.results = {}

    # ------------------------------------------------------- one capture cycle

    def capture_run(self, faults, constraints, x_known, keep_lanes=False):
        """Faults found in one capture cycle over every load and input vector.

        With `keep_lanes` the result is each fault's lane mask over the whole
        enumeration, otherwise a flag, and the enumeration is split into
        chunks that stop once every fault is found.
        """
        simulator = self.simulator
        scan = set(self.scan_slots)
        variables = list(self.free_inputs) + [("flop", slot) for slot in self.scan_slots]
        if not constraints:
            variables += self.constrained_inputs
        if x_known:
            variables += [("flop", slot) for slot in range(len(simulator.flops)) if slot not in scan]
            variables += [("box", net) for index, pin, net in simulator.box_outputs]
        if len(variables) > MAX_VARIABLES:
            raise RefusedInput(f"{len(variables)} variables are too many to enumerate")
        inner = len(variables) if keep_lanes else min(len(variables), CHUNK_VARIABLES)
        masks, full = variable_masks(inner)
        narrow = constraints and not x_known
        detections = {fault: 0 for fault in faults}
        pending = list(faults)

        watched = self.scan_slots if narrow else self.observable_slots()

        def observe(cycle, fault):
            seen = list(simulator.observe(cycle.low, fault, full).values())
            seen += [cycle.state[slot] for slot in watched]
            if not narrow:
                seen += simulator.box_observations(cycle.low, fault, full)
            if not constraints and x_known:
                seen += simulator.register_observations(cycle.low, fault, full, watched)
            return seen

        for outer in range(1 << (len(variables) - inner)):
            lanes = {}
            for position, name in enumerate(variables):
                if position < inner:
                    lanes[name] = (masks[position], full ^ masks[position])
                else:
                    lanes[name] = constant(outer >> (position - inner) & 1, full)
            inputs = {bit: lanes[bit] if bit in lanes else constant(self.protocol.capture[bit], full)
                      for bit in self.design.inputs if bit not in self.protocol.clocks}
            state = [lanes.get(("flop", slot), UNKNOWN) for slot in range(len(simulator.flops))]
            boxes = {net: lanes.get(("box", net), UNKNOWN) for index, pin, net in simulator.box_outputs}
            good = simulator.cycle(full, inputs, state, {}, boxes, None)
            expected = observe(good, None)
            remaining = []
            for fault in pending:
                cycle = simulator.cycle(full, inputs, state, {}, boxes, fault, good=good)
                hit = 0
                for good_value, faulty_value in zip(expected, observe(cycle, fault)):
                    hit |= differs(good_value, faulty_value)
                if hit:
                    detections[fault] = hit
                else:
                    remaining.append(fault)
            pending = remaining
            if not pending:
                break
        return detections

    def observable_slots(self):
        """Scan flops, and flops in no chain whose output reaches an observation point."""
        structure = Structure(self.simulator, self.chains, {})
        slots = []
        for slot, instance in enumerate(self.simulator.flops):
            outputs = [instance.pins.get(pin) for pin in instance.model.state_pins]
            if slot in self.scan_slots or any(net in structure.observed_nets for net in outputs if net):
                slots.append(slot)
        return slots

    # ------------------------------------------------------------ test program

    def setup_steps(self):
        """The reset before scan entry, every cycle with the clocks stopped."""
        steps = []
        for pins, cycles in TEST_SETUP:
            inputs = {bit: pins.get(bit, 0) for bit in self.design.inputs if bit not in self.protocol.clocks}
            steps += [Step(inputs, False, [], -1)] * cycles
        return steps

    def program(self, patterns, order=None):
        """The test program as segments of cycles, each run from every starting state.

        The isolation-hold screen runs after the first chain test or after
        both and is not modelled, so each chain test ends a segment.  The
        first segment begins with the setup where the protocol asks for it.
        `order` gives each chain's position in the patterns' load strings.
        """
        order = order or list(range(len(self.chains)))
        segments = [[]]
        for pattern in patterns:
            segments[-1].append(pattern)
            if pattern["kind"] == "chain_test":
                segments.append([])
        programs = [self.segment_steps(segment, order) for segment in segments if segment]
        if programs and self.protocol.after_reset:
            programs[0] = self.setup_steps() + programs[0]
        return programs

    def segment_steps(self, patterns, order):
        """Cycles of patterns back to back.

        Each pattern is loaded while the previous one unloads, its capture
        cycle strobes po, and the last unload follows the last pattern.  Scan
        inputs that no load defines (padding, the last unload) are unknown.
        """
        clocks = set(self.protocol.clocks)
        shift = {bit: self.protocol.shift.get(bit, 0) for bit in self.design.inputs if bit not in clocks}
        longest = max(len(chain.flops) for chain in self.chains)
        steps = []
        previous = None
        for pattern in list(patterns) + [None]:
            for cycle in range(longest):
                inputs = dict(shift)
                strobes = []
                for chain, listed in zip(self.chains, order):
                    length = len(chain.flops)
                    cell = longest - 1 - cycle
                    inputs[chain.scan_in] = int(pattern["load"][listed][cell]) if pattern and cell < length else None
                    if previous is not None and cycle < length:
                        bit = previous["unload"][listed][length - 1 - cycle]
                        if bit != "X":
                            where = f"unload chain {chain.index} cell {chain.cells[length - 1 - cycle]}"
                            strobes.append((chain.scan_out, int(bit), where))
                steps.append(Step(inputs, True, strobes, previous["index"] if previous else -1))
            if pattern is None:
                break
            if pattern["kind"] != "chain_test":
                inputs = {bit: int(symbol) for bit, symbol in zip(self.design.inputs, pattern["pi"]) if bit not in clocks}
                strobes = [(bit, int(symbol), f"po {bit}")
                           for bit, symbol in zip(self.design.outputs, pattern["po"]) if symbol != "X"]
                steps.append(Step(inputs, True, strobes, pattern["index"]))
            previous = pattern
        return steps

    def start_states(self):
        """Every binary state of the flops and latches, one lane each."""
        simulator = self.simulator
        gates = [instance.index for instance in simulator.steps if instance.model.kind == "gate"]
        count = len(simulator.flops) + len(gates)
        if count > 16:
            raise RefusedInput(f"{count} flops and latches are too many to enumerate starting states")
        masks, full = variable_masks(count)
        start = [(mask, full ^ mask) for mask in masks]
        return start[:len(simulator.flops)], dict(zip(gates, start[len(simulator.flops):])), full

    def program_strobes(self, steps, fault):
        """Every strobe of the program in order: its step, the value seen, the stated bit."""
        simulator = self.simulator
        state, latches, full = self.start_states()
        for step in steps:
            inputs = {bit: UNKNOWN if value is None else constant(value, full) for bit, value in step.inputs.items()}
            cycle = simulator.cycle(full, inputs, state, latches, {}, fault, clocked=step.clocked)
            state, latches = cycle.state, cycle.latches
            if step.strobes:
                outputs = simulator.observe(cycle.low, fault, full)
                for port, expected, where in step.strobes:
                    yield step, outputs[port], expected, where

    def program_problems(self, program):
        """Strobes at which the good machine does not give the stated value from every starting state."""
        problems = []
        full = self.start_states()[2]
        for steps in program:
            for step, value, expected, where in self.program_strobes(steps, None):
                if value != constant(expected, full):
                    seen = "the opposite value" if value[expected] else "an unknown value"
                    problems.append(f"pattern {step.owner} {where}: stated {expected}, the good machine gives {seen}")
        return problems

    def first_detections(self, faults, program):
        """Per fault the first pattern by whose unload one segment has miscompared from every
        starting state, else None."""
        found = {}
        full = self.start_states()[2]
        for fault in faults:
            found[fault] = None
            for steps in program:
                pending = full
                for step, value, expected, where in self.program_strobes(steps, fault):
                    pending &= ~(value[1] if expected else value[0])
                    if not pending:
                        found[fault] = step.owner
                        break
                if found[fault] is not None:
                    break
        return found

    def chain_run(self, faults, tests=None):
        """Faults that a chain test finds from every starting state, after the setup for the first.

        Each test is one load string per chain, shifted in and unloaded; the
        default is the 0011 flush.
        """
        tests = tests or [flush_loads(self.chains)]
        program = self.program([{"index": number, "kind": "chain_test", "load": loads, "unload": loads}
                                for number, loads in enumerate(tests)])
        problems = self.program_problems(program)
        if problems:
            raise RefusedInput(f"the chain test does not unload as loaded: {problems[0]}")
        return {fault: pattern is not None for fault, pattern in self.first_detections(faults, program).items()}

    def scan_enable_faults(self):
        """Stuck-at-0 faults of the scan enable ports, their buffer tree and the pins that it drives."""
        design = self.design
        enables = [bit for bit, value in self.protocol.shift.items() if value == 1 and self.protocol.capture.get(bit) == 0]
        tree = set(enables)
        buffers = set()
        for instance in self.simulator.steps:
            if instance.model.kind != "comb" or len(instance.model.outputs) != 1:
                continue
            function = instance.model.functions[instance.model.outputs[0]]
            net = instance.pins.get(instance.model.outputs[0])
            if net and function.table == [0, 1] and instance.pins[function.support[0]] in tree:
                tree.add(net)
                buffers.add(instance.index)
        picked = []
        for fault in self.faults:
            if fault.value != 0 or fault.black_box:
                continue
            if fault.kind == "net" and fault.net in tree:
                picked.append(fault)
            elif fault.kind == "pin" and design.instances[fault.instance].pins[fault.pin] in tree:
                instance = design.instances[fault.instance]
                if instance.index in buffers or instance.model.kind in ("flop", "gate"):
                    picked.append(fault)
        return picked

    # -------------------------------------------------------------- classes

    def classify(self, chain_tests=None):
        faults = self.faults
        capture = self.capture_run(faults, True, False, keep_lanes=True)
        chain = self.chain_run([fault for fault in faults if not capture[fault]], chain_tests)
        remaining = [fault for fault in faults if not capture[fault] and not chain[fault]]
        free = self.capture_run(remaining, False, True)
        x_free = self.capture_run([fault for fault in remaining if free[fault]], True, True)
        ports_free = {}
        ports_held = {bit: value for bit, value in self.protocol.capture.items()}
        ties = Structure(self.simulator, self.chains, ports_free)
        held = Structure(self.simulator, self.chains, ports_held)
        narrow = Structure(self.simulator, self.chains, ports_held, observe_boxes=False, sequential=False)
        results = {}
        for fault in faults:
            record = {
                "capture": bool(capture[fault]),
                "chain": chain.get(fault),
                "free": bool(free.get(fault, 0)) if fault in free else None,
                "x_free": bool(x_free.get(fault, 0)) if fault in x_free else None,
                "unused": ties.unused(fault),
                "tied": ties.tied(fault),
                "blocked": ties.blocked(fault),
                "held_unused": narrow.unused(fault) or held.unused(fault),
                "held_tied": held.tied(fault),
                "held_blocked": held.blocked(fault) or narrow.blocked(fault),
                "black_box": fault.black_box,
                "lanes": capture[fault],
            }
            if record["capture"]:
                name = "DT"
            elif record["chain"]:
                name = "DI"
            elif record["unused"]:
                name = "UD.UU"
            elif record["tied"]:
                name = "UD.TI"
            elif record["blocked"]:
                name = "UD.BL"
            elif not record["free"]:
                name = "UD.RE"
            else:
                name = "AU"
            if name.startswith("UD.") and name != "UD.RE" and record["free"]:
                raise RefusedInput(f"{fault.site}/{fault.value}: structure says {name} but it is detectable")
            record["class"] = name
            record["cause"] = "" if name != "AU" else ("x-source" if record["x_free"] else "constraint")
            results[(fault.site, fault.value)] = record
        self.results = results
        self.fault_index = {(fault.site, fault.value): fault for fault in faults}
        return results

    # ------------------------------------------------------------ patterns

    def simulate_patterns(self, patterns, chains, fault=None):
        """Po and captured values of capture patterns, one lane each."""
        simulator = self.simulator
        count = len(patterns)
        full = (1 << count) - 1
        inputs = {}
        for position, bit in enumerate(self.design.inputs):
            if bit in self.protocol.clocks:
                continue
            one = zero = 0
            for lane, pattern in enumerate(patterns):
                symbol = pattern["pi"][position]
                if symbol == "1":
                    one |= 1 << lane
                elif symbol == "0":
                    zero |= 1 << lane
            inputs[bit] = (one, zero)
        state = [UNKNOWN] * len(simulator.flops)
        for chain, listed in zip(self.chains, chains):
            for cell, slot in enumerate(chain.flops):
                one = zero = 0
                for lane, pattern in enumerate(patterns):
                    if pattern["load"][listed][cell] == "1":
                        one |= 1 << lane
                    else:
                        zero |= 1 << lane
                state[slot] = (one, zero)
        cycle = simulator.cycle(full, inputs, state, {}, {}, fault)
        return simulator.observe(cycle.low, fault, full), cycle.state, full


# ============================================================================
# Report
# ============================================================================

def write_classes(reference, path):
    columns = ["capture", "chain", "free", "x_free", "unused", "tied", "blocked",
               "held_unused", "held_tied", "held_blocked", "black_box"]
    with open(path, "w") as handle:
        handle.write("site\tvalue\tclass\tcause\t" + "\t".join(columns) + "\n")
        for (site, value), record in sorted(reference.results.items()):
            flags = "\t".join("-" if record[name] is None else "1" if record[name] else "0" for name in columns)
            handle.write(f"{site}\t{value}\t{record['class']}\t{record['cause'] or '-'}\t{flags}\n")


def main():
    parser = argparse.ArgumentParser(description="Exhaustive stuck-at classes of a small scan netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--protocol", required=True)
    parser.add_argument("--out", help="classes as a tab-separated table")
    arguments = parser.parse_args()
    try:
        reference = Reference(arguments.netlist, arguments.top, arguments.liberty, arguments.protocol)
        results = reference.classify()
    except RefusedInput as error:
        print(f"exhaustive: {error}", file=sys.stderr)
        return 1
    if arguments.out:
        write_classes(reference, arguments.out)
    counts = {}
    for record in results.values():
        counts[record["class"]] = counts.get(record["class"], 0) + 1
    chains = ", ".join(f"{chain.index}:{len(chain.flops)}" for chain in reference.chains)
    print(f"{arguments.top}: {len(reference.simulator.flops)} flops, chains {chains}, {len(results)} faults")
    for name in ("DT", "DI", "UD.UU", "UD.TI", "UD.BL", "UD.RE", "AU"):
        print(f"  {name:6s} {counts.get(name, 0):5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
