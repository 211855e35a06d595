# ----------------------------------------------------------------------------
# liberty.py - cell functions and pin directions from Liberty
# ----------------------------------------------------------------------------

import fnmatch
import re


class LibertyError(Exception):
    pass


# ============================================================================
# Groups and attributes
# ============================================================================

TOKEN = re.compile(r"""
    (?P<skip>\s+|/\*.*?\*/|//[^\n]*|\\\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){};,:"\[\\]+(?:\[[^\]]*\])*)
  | (?P<punct>[(){};,:])
""", re.S | re.X)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text, path):
    position = 0
    items = []
    append = items.append
    match_at = TOKEN.match
    while position < len(text):
        match = match_at(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: cannot read \"{text[position:position + 20]}\"")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1].replace("\\\n", " ")
            append(("s", value, match.start()))
        elif kind == "word":
            append(("w", value, match.start()))
        else:
            append(("p", value, match.start()))
    return items


def parse_groups(text, path):
    items = tokens_of(text, path)
    count = len(items)
    root = Group("root", [])
    stack = [root]
    index = 0

    def fail(position, message):
        line = text.count("\n", 0, position) + 1
        raise LibertyError(f"{path}:{line}: {message}")

    while index < count:
        kind, value, position = items[index]
        if kind == "p" and value == "}":
            if len(stack) == 1:
                fail(position, "unbalanced }")
            stack.pop()
            index += 1
            if index < count and items[index][1] == ";":
                index += 1
            continue
        if kind == "p":
            fail(position, f"unexpected \"{value}\"")
        name = value
        index += 1
        if index >= count:
            fail(position, f"{name} ends the file")
        following = items[index][1]
        if following == ":":
            index += 1
            if index >= count or items[index][0] == "p":
                fail(position, f"attribute {name} has no value")
            stack[-1].attributes[name] = items[index][1]
            index += 1
            if index < count and items[index][0] == "p" and items[index][1] == ";":
                index += 1
            continue
        if following == "(":
            index += 1
            args = []
            while index < count and items[index][1] != ")":
                if items[index][1] != ",":
                    args.append(items[index][1])
                index += 1
            index += 1
            if index < count and items[index][1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                if index < count and items[index][1] == ";":
                    index += 1
                stack[-1].attributes.setdefault(name, args)
            continue
        fail(position, f"cannot read statement {name}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced {{ at the end of the file")
    return root


# ============================================================================
# Boolean functions
# ============================================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def parse_function(text, pins, where):
    """Liberty function text as a tree: ('var', pin), ('const', v), ('not', x), ('and'|'or'|'xor', [..])."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise LibertyError(f"{where}: cannot read function \"{text}\"")
        position = match.end()
        if match.group("name"):
            items.append(("name", match.group("name")))
        elif match.group("const"):
            items.append(("const", int(match.group("const"))))
        else:
            items.append(("op", match.group("op")))
    cursor = [0]

    def peek():
        return items[cursor[0]] if cursor[0] < len(items) else ("end", None)

    def take():
        item = peek()
        cursor[0] += 1
        return item

    def fail():
        raise LibertyError(f"{where}: cannot read function \"{text}\"")

    def starts_operand(item):
        return item[0] in ("name", "const") or item == ("op", "!") or item == ("op", "(")

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            item = peek()
            if item in (("op", "*"), ("op", "&")):
                take()
                terms.append(parse_xor())
            elif starts_operand(item):
                terms.append(parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            node = ("not", parse_unary())
        else:
            node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        item = take()
        if item[0] == "name":
            if item[1] not in pins:
                raise LibertyError(f"{where}: function \"{text}\" names unknown pin {item[1]}")
            return ("var", item[1])
        if item[0] == "const":
            return ("const", item[1])
        if item == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                fail()
            return node
        fail()

    if not items:
        fail()
    tree = parse_or()
    if cursor[0] != len(items):
        fail()
    return tree


def support(tree, found=None):
    found = [] if found is None else found
    kind = tree[0]
    if kind == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif kind == "not":
        support(tree[1], found)
    elif kind in ("and", "or", "xor"):
        for item in tree[1]:
            support(item, found)
    return found


def evaluate(tree, values):
    """Three-valued value of a tree; values maps pins to 0, 1 or None (unknown)."""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) & 1


def exact(tree, values):
    """Value over every completion of the unknown pins: 0, 1 or None."""
    free = [pin for pin in support(tree) if values.get(pin) is None]
    seen = set()
    for code in range(1 << len(free)):
        assignment = dict(values)
        assignment.update({pin: code >> bit & 1 for bit, pin in enumerate(free)})
        seen.add(evaluate(tree, assignment))
        if len(seen) > 1:
            return None
    return seen.pop()


# ============================================================================
# Cells
# ============================================================================

class Cell:
    """One cell: kind is comb, flop, clock_gate, none, black_box or unsupported."""

    def __init__(self, name):
        self.name = name
        self.kind = "none"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = {}
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.enable = None
        self.clock_pin = None
        self.gated_pin = None
        self.problem = None
        self.widths = {}

    def check(self):
        if self.problem:
            raise LibertyError(self.problem)


def bus_range(library_types, group):
    bus_type = group.attributes.get("bus_type")
    if bus_type and bus_type in library_types:
        return library_types[bus_type]
    return None


def read_cell(group, types, path):
    cell = Cell(group.args[0] if group.args else "?")
    where = f"{path}: cell {cell.name}"
    directions = {}
    texts = {}
    for pin_group in group.find("pin") + group.find("bus"):
        direction = pin_group.attributes.get("direction", "").strip('"').strip()
        for name in pin_group.args:
            if pin_group.kind == "bus":
                cell.widths[name] = bus_range(types, pin_group)
            if direction in ("input", "output", "inout"):
                directions[name] = direction
            if "function" in pin_group.attributes:
                texts[name] = pin_group.attributes["function"].strip('"')
            if "three_state" in pin_group.attributes:
                cell.problem = f"{where}: three-state output {name} is not modelled"
        if pin_group.kind == "bus":
            for inner in pin_group.find("pin"):
                for name in inner.args:
                    base = name.split("[")[0]
                    if base != name and base not in directions and direction:
                        directions[base] = direction
    cell.inputs = sorted(name for name, direction in directions.items() if direction == "input")
    cell.outputs = sorted(name for name, direction in directions.items() if direction in ("output", "inout"))
    if any(direction == "inout" for direction in directions.values()):
        cell.problem = f"{where}: inout pins are not modelled"
    flops = group.find("ff")
    latches = group.find("latch")
    gating = group.attributes.get("clock_gating_integrated_cell")
    pins = set(cell.inputs)
    try:
        if flops:
            cell.kind = "flop"
            ff = flops[0]
            if len(ff.args) < 1:
                raise LibertyError(f"{where}: ff group without state names")
            state_names = {ff.args[0]: 0}
            if len(ff.args) > 1:
                state_names[ff.args[1]] = 1
            for attribute in ("next_state", "clocked_on"):
                if attribute not in ff.attributes:
                    raise LibertyError(f"{where}: ff group has no {attribute}")
            cell.next_state = parse_function(ff.attributes["next_state"].strip('"'), pins, where)
            cell.clocked_on = parse_function(ff.attributes["clocked_on"].strip('"'), pins, where)
            if cell.clocked_on[0] != "var":
                raise LibertyError(f"{where}: clocked_on \"{ff.attributes['clocked_on']}\" is not a rising pin")
            cell.clock_pin = cell.clocked_on[1]
            for attribute in ("clear", "preset"):
                if attribute in ff.attributes:
                    setattr(cell, attribute, parse_function(ff.attributes[attribute].strip('"'), pins, where))
            for name in cell.outputs:
                text = texts.get(name)
                if text is None or text.strip() not in state_names:
                    raise LibertyError(f"{where}: output {name} is not the flop state")
                cell.state[name] = state_names[text.strip()]
        elif gating:
            cell.kind = "clock_gate"
            read_clock_gate(cell, group, where)
        elif latches:
            cell.kind = "unsupported"
            cell.problem = f"{where}: latches are not modelled"
        elif texts:
            cell.kind = "comb"
            for name in cell.outputs:
                if name not in texts:
                    raise LibertyError(f"{where}: output {name} has no function")
                cell.functions[name] = parse_function(texts[name], pins, where)
        elif cell.outputs:
            cell.kind = "unsupported"
            cell.problem = f"{where}: outputs without a function"
    except LibertyError as error:
        cell.problem = str(error)
    return cell


def read_clock_gate(cell, group, where):
    roles = {}
    for pin_group in group.find("pin"):
        for flag in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin_group.attributes.get(flag, "").strip('"') == "true":
                roles[flag] = pin_group.args[0]
    if "clock_gate_clock_pin" not in roles or "clock_gate_out_pin" not in roles:
        raise LibertyError(f"{where}: clock gate without clock or output pin")
    cell.clock_pin = roles["clock_gate_clock_pin"]
    cell.gated_pin = roles["clock_gate_out_pin"]
    enables = [roles[flag] for flag in ("clock_gate_enable_pin", "clock_gate_test_pin") if flag in roles]
    tables = group.find("statetable")
    if tables:
        cell.enable = enable_from_table(tables[0], cell.clock_pin, where)
    else:
        style = group.attributes["clock_gating_integrated_cell"].strip('"')
        if not style.startswith("latch_posedge"):
            raise LibertyError(f"{where}: clock gate style {style} is not modelled")
        cell.enable = ("or", [("var", pin) for pin in enables]) if len(enables) > 1 else ("var", enables[0])
    if cell.outputs != [cell.gated_pin]:
        raise LibertyError(f"{where}: clock gate outputs {cell.outputs}")


def enable_from_table(table, clock, where):
    """The latch input while the clock is low, read from the statetable rows."""
    columns = table.args[0].strip('"').split()
    text = table.attributes.get("table", "").strip('"')
    if clock not in columns:
        raise LibertyError(f"{where}: statetable without the clock column")
    terms = []
    for row in text.split(","):
        row = row.replace("\\", " ").strip()
        if not row:
            continue
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(columns):
            raise LibertyError(f"{where}: cannot read statetable row \"{row}\"")
        values = dict(zip(columns, parts[0]))
        if values[clock] != "L":
            continue
        result = parts[2][0]
        if result not in ("L", "H"):
            raise LibertyError(f"{where}: statetable row \"{row}\" with the clock low is not a plain level")
        if result == "H":
            literals = []
            for name, symbol in values.items():
                if name == clock or symbol == "-":
                    continue
                literal = ("var", name)
                literals.append(literal if symbol == "H" else ("not", literal))
            terms.append(("and", literals) if len(literals) > 1 else literals[0])
    if not terms:
        return ("const", 0)
    return ("or", terms) if len(terms) > 1 else terms[0]


# ============================================================================
# Library
# ============================================================================

class Library:
    def __init__(self, paths, black_boxes=()):
        self.cells = {}
        self.black_boxes = list(black_boxes)
        for path in paths:
            try:
                text = open(path).read()
            except OSError as error:
                raise LibertyError(f"cannot read Liberty {path}: {error}")
            root = parse_groups(text, path)
            for library in root.find("library"):
                types = {}
                for group in library.find("type"):
                    attributes = group.attributes
                    try:
                        types[group.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
                    except (KeyError, ValueError, IndexError):
                        continue
                for group in library.find("cell"):
                    cell = read_cell(group, types, path)
                    self.cells.setdefault(cell.name, cell)

    def is_black_box(self, name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in self.black_boxes)

    def cell(self, name):
        return self.cells.get(name)
