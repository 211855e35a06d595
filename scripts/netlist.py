# ----------------------------------------------------------------------------
# netlist.py - reader and editor of structural Verilog netlists
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>.)
""", re.S | re.X)

# Cells that pass a signal unchanged, repair buffers and hold delays
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)
    outputs: set = field(default_factory=set)


def is_buffer(instance):
    return instance.cell.startswith(BUFFER_PREFIXES)


def plain(name):
    """Escaped identifiers lose their backslash, so names compare as written."""
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(), match.start(), match.end()


def parse_connection(items):
    """A pin connection as one string: a net, a bit of a bus, a constant or a concatenation."""
    return "".join(plain(value) for _, value, _, _ in items)


class Netlist:

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.modules = {}
        self.parse()

    def parse(self):
        stream = list(tokens(self.text))
        position = 0
        module = None
        while position < len(stream):
            kind, value, _, _ = stream[position]
            if value == "module":
                module = Module(plain(stream[position + 1][1]))
                self.modules[module.name] = module
                position = self.skip_statement(stream, position)
                continue
            if value == "endmodule":
                module = None
                position += 1
                continue
            if module is None:
                position += 1
                continue
            if value == "output":
                end = self.skip_statement(stream, position)
                for item_kind, item, _, _ in stream[position + 1:end - 1]:
                    if item_kind in ("name", "escaped"):
                        module.outputs.add(plain(item))
                position = end
                continue
            if value == "assign":
                end = self.skip_statement(stream, position)
                body = stream[position + 1:end - 1]
                equal = next(k for k, item in enumerate(body) if item[1] == "=")
                module.assigns.append((parse_connection(body[:equal]), parse_connection(body[equal + 1:])))
                position = end
                continue
            if kind in ("name", "escaped") and value not in KEYWORDS:
                position = self.read_instance(stream, position, module)
                continue
            position = self.skip_statement(stream, position)

    @staticmethod
    def skip_statement(stream, position):
        while stream[position][1] != ";":
            position += 1
        return position + 1

    def read_instance(self, stream, position, module):
        cell = plain(stream[position][1])
        cursor = position + 1
        if stream[cursor][1] == "#":
            depth = 0
            cursor += 1
            while True:
                if stream[cursor][1] == "(":
                    depth += 1
                elif stream[cursor][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                cursor += 1
            cursor += 1
        name = plain(stream[cursor][1])
        cursor += 2
        pins = {}
        while stream[cursor][1] != ")":
            if stream[cursor][1] == ".":
                pin = stream[cursor + 1][1]
                depth = 0
                cursor += 2
                items = []
                while True:
                    value = stream[cursor][1]
                    if value == "(":
                        depth += 1
                        if depth > 1:
                            items.append(stream[cursor])
                    elif value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                        items.append(stream[cursor])
                    else:
                        items.append(stream[cursor])
                    cursor += 1
                pins[pin] = (parse_connection(items), items)
            cursor += 1
        end = self.skip_statement(stream, cursor)
        module.instances.append(Instance(cell, name, pins))
        return end

    # ---- Queries -----------------------------------------------------------

    def top(self, name):
        return self.modules[name]

    def loads_and_drivers(self, module, outputs):
        """Map each net to its (instance, pin) drivers and loads, by the cells' output pin names."""
        drivers = {}
        loads = {}
        for instance in module.instances:
            cell_outputs = outputs.get(instance.cell)
            if cell_outputs is None and instance.cell in self.modules:
                cell_outputs = self.modules[instance.cell].outputs
            for pin, (net, _) in instance.pins.items():
                table = drivers if pin in (cell_outputs or ()) else loads
                for bit in bits(net):
                    table.setdefault(bit, []).append((instance, pin))
        return drivers, loads

    # ---- Edits -------------------------------------------------------------

    def with_pins(self, changes):
        """Netlist text with pin connections replaced: changes maps (instance name, pin) to a new net."""
        edits = []
        found = set()
        for module in self.modules.values():
            for instance in module.instances:
                for pin, (_, items) in instance.pins.items():
                    key = (instance.name, pin)
                    if key in changes and items:
                        edits.append((items[0][2], items[-1][3], changes[key]))
                        found.add(key)
        missing = sorted(set(changes) - found)
        if missing:
            raise ValueError(f"pins not found or unconnected: {missing[:4]}")
        text = self.text
        for start, end, net in sorted(edits, reverse=True):
            text = text[:start] + net + text[end:]
        return text

    def with_declaration(self, text, module_name, declaration):
        """Text with one line added after the header of a module."""
        header = re.search(r"^\s*module\s+\\?" + re.escape(module_name) + r"\b[^;]*;", text, re.M)
        return text[:header.end()] + "\n" + declaration + text[header.end():]


def bits(connection):
    """The nets of a connection, a concatenation split into its parts."""
    if connection.startswith("{") and connection.endswith("}"):
        return [part for part in connection[1:-1].split(",") if part]
    return [connection] if connection else []


def cell_outputs(paths):
    """Output pin names of every cell, read from the kit's Verilog models."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", re.S | re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            body = match.group(3)
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                names.update(part.strip() for part in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def escape(name):
    """A net name as it must be written in Verilog."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return "\\" + name + " "
