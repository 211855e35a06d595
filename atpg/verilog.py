# ----------------------------------------------------------------------------
# verilog.py - flat gate-level netlist reader
# ----------------------------------------------------------------------------

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.S | re.X)

CONSTANT = {"0": "1'b0", "1": "1'b1"}


class Place:
    """A position in the netlist, turned into a line number only for a message."""

    __slots__ = ("path", "text", "offset")

    def __init__(self, path, text, offset):
        self.path = path
        self.text = text
        self.offset = offset

    def __str__(self):
        return f"{self.path}:{self.text.count(chr(10), 0, self.offset) + 1}"


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.ranges = {}
        self.wires = {}
        self.instances = []
        self.assigns = []


def constant_bits(text, where):
    """Bits of a sized or plain number, MSB first, as '0', '1' or 'x'."""
    text = text.replace("_", "").replace(" ", "")
    if "'" not in text:
        value = int(text)
        return [str(value >> bit & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per_digit:
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * per_digit
            else:
                value = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
                bits += [str(value >> bit & 1) for bit in range(per_digit - 1, -1, -1)]
    elif base == "d":
        if any(digit in "xz?" for digit in digits):
            bits = ["x"] * width
        else:
            value = int(digits)
            bits = [str(value >> bit & 1) for bit in range(width - 1, -1, -1)]
    else:
        raise NetlistError(f"{where}: cannot read number {text}")
    if len(bits) < width:
        bits = [bits[0] if bits and bits[0] == "x" else "0"] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


def range_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read(path):
    """Modules of a netlist file by name."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error}")
    tokens = []
    append = tokens.append
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read \"{text[position:position + 20].strip()}\"")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read \"{text[position:position + 20].strip()}\"")
    append(("end", None, len(text)))
    cursor = 0

    def where(token):
        return f"{path}:{text.count(chr(10), 0, token[2]) + 1}"

    def take(expected=None):
        nonlocal cursor
        token = tokens[cursor]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{where(token)}: expected \"{expected}\", found \"{token[1]}\"")
        cursor += 1
        return token

    def peek():
        return tokens[cursor]

    def identifier():
        token = take()
        if token[0] not in ("name", "escaped"):
            raise NetlistError(f"{where(token)}: expected a name, found \"{token[1]}\"")
        return token[1]

    def number():
        token = take()
        if token[0] != "number" or "'" in token[1]:
            raise NetlistError(f"{where(token)}: expected an index, found \"{token[1]}\"")
        return int(token[1])

    def bit_range():
        if peek()[1] != "[":
            return None
        take("[")
        msb = number()
        take(":")
        lsb = number()
        take("]")
        return (msb, lsb)

    def expression():
        """A connection as a list of items: ('net', name, index|None|(msb, lsb)) or ('const', bits)."""
        token = peek()
        if token[1] == "{":
            take("{")
            items = []
            while True:
                if peek()[0] == "number" and tokens[cursor + 1][1] == "{":
                    count = number()
                    inner = expression()
                    items += inner * count
                else:
                    items += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return items
        if token[0] == "number":
            take()
            return [("const", constant_bits(token[1], where(token)))]
        name = identifier()
        if peek()[1] == "[":
            take("[")
            msb = number()
            if peek()[1] == ":":
                take(":")
                lsb = number()
                take("]")
                return [("net", name, (msb, lsb))]
            take("]")
            return [("net", name, msb)]
        return [("net", name, None)]

    modules = {}
    while peek()[0] != "end":
        take("module")
        name = identifier()
        ports = []
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                if peek()[1] in ("input", "output", "inout"):
                    raise NetlistError(f"{where(peek())}: ANSI port lists are not read")
                ports.append(identifier())
                if peek()[1] == ",":
                    take(",")
            take(")")
        take(";")
        module = Module(name, ports)
        while peek()[1] != "endmodule":
            token = take()
            keyword = token[1]
            if token[0] == "end":
                raise NetlistError(f"{path}: module {name} has no endmodule")
            if token[0] == "name" and keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = bit_range()
                names = [identifier()]
                while peek()[1] == ",":
                    take(",")
                    names.append(identifier())
                take(";")
                for item in names:
                    if keyword in ("wire", "tri"):
                        module.wires[item] = width
                    elif keyword.startswith("supply"):
                        module.wires[item] = width
                        module.assigns.append(([("net", item, None)], [("const", [keyword[-1]])],
                                               Place(path, text, token[2])))
                    else:
                        module.directions[item] = keyword
                        module.ranges[item] = width
                continue
            if token[0] == "name" and keyword == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right, Place(path, text, token[2])))
                continue
            if token[0] not in ("name", "escaped") or keyword in ("reg", "always", "initial", "parameter", "generate"):
                raise NetlistError(f"{where(token)}: unsupported statement \"{keyword}\"")
            if peek()[1] == "#":
                raise NetlistError(f"{where(token)}: parameters on instance of {keyword} are not read")
            instance = identifier()
            take("(")
            pins = {}
            while peek()[1] != ")":
                if peek()[1] != ".":
                    raise NetlistError(f"{where(peek())}: instance {instance} uses ordered connections")
                take(".")
                pin = identifier()
                take("(")
                pins[pin] = None if peek()[1] == ")" else expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((keyword, instance, pins, Place(path, text, token[2])))
        take("endmodule")
        if name in modules:
            raise NetlistError(f"{path}: module {name} defined twice")
        for port in ports:
            if port not in module.directions:
                raise NetlistError(f"{path}: port {port} of module {name} has no direction")
        modules[name] = module
    return modules


def bits_of(module, items, where):
    """Bit net names of a connection, MSB first; constants as 1'b0, 1'b1, 1'bx."""
    widths = getattr(module, "widths", None)
    if widths is None:
        widths = dict(module.wires)
        widths.update(module.ranges)
        module.widths = widths
    bits = []
    for item in items:
        if item[0] == "const":
            bits += [CONSTANT.get(bit, "1'bx") for bit in item[1]]
            continue
        kind, name, index = item
        width = widths.get(name)
        if index is None:
            bits += range_bits(name, width)
        elif isinstance(index, tuple):
            if width is None:
                raise NetlistError(f"{where}: part select of scalar {name}")
            wanted = range_bits(name, index)
            declared = set(range_bits(name, width)) if width is not None else set()
            if any(bit not in declared for bit in wanted):
                raise NetlistError(f"{where}: {name}[{index[0]}:{index[1]}] outside its declared range")
            bits += wanted
        else:
            bit = f"{name}[{index}]"
            if width is None or not min(width) <= index <= max(width):
                raise NetlistError(f"{where}: bit {bit} outside its declared range")
            bits.append(bit)
    return bits
