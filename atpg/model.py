# ----------------------------------------------------------------------------
# model.py - capture model, scan chains and units
# ----------------------------------------------------------------------------

import hashlib
import re
from collections import Counter, defaultdict

import numpy as np

import liberty
import verilog


class ModelError(Exception):
    pass


# Node types, shared with fsim.cpp
INPUT, CONST0, CONST1, CONSTX, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX = range(13)
TYPE_NAMES = ["INPUT", "CONST0", "CONST1", "CONSTX", "BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MUX"]

# Node flags
CLOCK = 1
X = 2


# ============================================================================
# Function trees to gates
# ============================================================================

def simplify(tree):
    kind = tree[0]
    if kind in ("var", "const"):
        return tree
    if kind == "not":
        inner = simplify(tree[1])
        if inner[0] == "const":
            return ("const", 1 - inner[1])
        if inner[0] == "not":
            return inner[1]
        return ("not", inner)
    if kind == "mux":
        select, low, high = simplify(tree[1]), simplify(tree[2]), simplify(tree[3])
        if select[0] == "const":
            return high if select[1] else low
        if low == high:
            return low
        if low == ("const", 0) and high == ("const", 1):
            return select
        if low == ("const", 1) and high == ("const", 0):
            return simplify(("not", select))
        if high == ("const", 1):
            return simplify(("or", [select, low]))
        if low == ("const", 0):
            return simplify(("and", [select, high]))
        if high == ("const", 0):
            return simplify(("and", [("not", select), low]))
        if low == ("const", 1):
            return simplify(("or", [("not", select), high]))
        return ("mux", select, low, high)
    items = []
    for item in tree[1]:
        item = simplify(item)
        if item[0] == kind:
            items += item[1]
        else:
            items.append(item)
    if kind == "and":
        if ("const", 0) in items:
            return ("const", 0)
        items = [item for item in items if item != ("const", 1)]
        if not items:
            return ("const", 1)
    elif kind == "or":
        if ("const", 1) in items:
            return ("const", 1)
        items = [item for item in items if item != ("const", 0)]
        if not items:
            return ("const", 0)
    else:
        flip = sum(item[1] for item in items if item[0] == "const") & 1
        items = [item for item in items if item[0] != "const"]
        if not items:
            return ("const", flip)
        if flip:
            tree = ("xor", items) if len(items) > 1 else items[0]
            return simplify(("not", tree))
    return items[0] if len(items) == 1 else (kind, items)


def substitute(tree, pin, value):
    kind = tree[0]
    if kind == "var":
        return ("const", value) if tree[1] == pin else tree
    if kind == "const":
        return tree
    if kind == "not":
        return ("not", substitute(tree[1], pin, value))
    if kind == "mux":
        return ("mux",) + tuple(substitute(item, pin, value) for item in tree[1:])
    return (kind, [substitute(item, pin, value) for item in tree[1]])


def occurrences(tree, counts):
    kind = tree[0]
    if kind == "var":
        counts[tree[1]] += 1
    elif kind == "not":
        occurrences(tree[1], counts)
    elif kind == "mux":
        for item in tree[1:]:
            occurrences(item, counts)
    elif kind != "const":
        for item in tree[1]:
            occurrences(item, counts)
    return counts


def read_once(tree):
    """A tree in which no pin appears twice, split on repeated pins so that
    three-valued simulation of its gates is exact."""
    tree = simplify(tree)
    counts = occurrences(tree, Counter())
    repeated = sorted(pin for pin, count in counts.items() if count > 1)
    if not repeated:
        return tree
    pin = max(repeated, key=lambda name: (counts[name], [-ord(c) for c in name]))
    low = read_once(substitute(tree, pin, 0))
    high = read_once(substitute(tree, pin, 1))
    return simplify(("mux", ("var", pin), low, high))


# ============================================================================
# Graph
# ============================================================================

class Graph:
    def __init__(self):
        self.types = []
        self.fanins = []
        self.flags = []
        self.labels = []

    def add(self, kind, inputs=(), label="", flag=0):
        self.types.append(kind)
        self.fanins.append(list(inputs))
        self.flags.append(flag)
        self.labels.append(label)
        return len(self.types) - 1

    def gates(self, tree, pins, label, target=None):
        """Nodes of a read-once tree over pin nodes; the root goes into `target` when given."""
        def make(kind, inputs):
            if target is None:
                return self.add(kind, inputs, label)
            self.types[target] = kind
            self.fanins[target] = list(inputs)
            return target

        kind = tree[0]
        if kind == "var":
            return pins[tree[1]] if target is None else make(BUF, [pins[tree[1]]])
        if kind == "const":
            return make(CONST1 if tree[1] else CONST0, ())
        if kind == "not":
            inner = tree[1]
            if inner[0] in ("and", "or", "xor"):
                items = [self.gates(item, pins, label) for item in inner[1]]
                return make({"and": NAND, "or": NOR, "xor": XNOR}[inner[0]], items)
            return make(NOT, [self.gates(inner, pins, label)])
        if kind == "mux":
            return make(MUX, [self.gates(item, pins, label) for item in tree[1:]])
        items = [self.gates(item, pins, label) for item in tree[1]]
        return make({"and": AND, "or": OR, "xor": XOR}[kind], items)

    def order(self):
        """Renumber the nodes in topological order; returns the old-to-new map."""
        count = len(self.types)
        pending = [len(inputs) for inputs in self.fanins]
        users = [[] for _ in range(count)]
        for node, inputs in enumerate(self.fanins):
            for source in inputs:
                users[source].append(node)
        ready = [node for node in range(count) if pending[node] == 0]
        ordered = []
        while ready:
            ordered += ready
            following = []
            for node in ready:
                for user in users[node]:
                    pending[user] -= 1
                    if pending[user] == 0:
                        following.append(user)
            following.sort()
            ready = following
        if len(ordered) != count:
            stuck = [self.labels[node] for node in range(count) if pending[node] > 0][:6]
            raise ModelError(f"combinational loop through {', '.join(stuck)}")
        new = [0] * count
        for position, node in enumerate(ordered):
            new[node] = position
        self.types = [self.types[node] for node in ordered]
        self.flags = [self.flags[node] for node in ordered]
        self.labels = [self.labels[node] for node in ordered]
        self.fanins = [[new[source] for source in self.fanins[node]] for node in ordered]
        return new

    def arrays(self):
        starts = np.zeros(len(self.types) + 1, dtype=np.int32)
        starts[1:] = np.cumsum([len(inputs) for inputs in self.fanins])
        flat = np.fromiter((source for inputs in self.fanins for source in inputs), dtype=np.int32,
                           count=int(starts[-1]))
        return (np.array(self.types, dtype=np.uint8), starts, flat, np.array(self.flags, dtype=np.uint8))


# ============================================================================
# Design records
# ============================================================================

class Instance:
    __slots__ = ("index", "name", "cell", "model", "kind", "pins", "directions", "nodes", "outputs", "unit")

    def __init__(self, index, name, cell, model, kind):
        self.index = index
        self.name = name
        self.cell = cell
        self.model = model
        self.kind = kind
        self.pins = {}
        self.directions = {}
        self.nodes = {}
        self.outputs = {}
        self.unit = None


class Flop:
    __slots__ = ("instance", "q", "captured", "points", "pins", "role", "chain", "position", "stable", "clock",
                 "reset_value")

    def __init__(self, instance, q, captured, pins, points=()):
        self.instance = instance
        self.q = q
        self.captured = captured
        self.points = list(points)
        self.pins = pins
        self.role = "nonscan"
        self.chain = None
        self.position = None
        self.stable = None
        self.clock = None
        self.reset_value = None


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.parity = []
        self.out_parity = []
        self.inverting = False
        self.clock = None
        self.domain = None


class Site:
    __slots__ = ("name", "node", "kind", "instance", "pin", "clock", "net")

    def __init__(self, name, node, kind, instance=None, pin=None, clock=False, net=None):
        self.name = name
        self.node = node
        self.kind = kind
        self.instance = instance
        self.pin = pin
        self.clock = clock
        self.net = net


# ============================================================================
# Protocol
# ============================================================================

class Protocol:
    def __init__(self, data, path):
        self.path = path
        self.data = data
        for key in ("clocks", "scan_in", "scan_out", "shift", "capture"):
            if key not in data:
                raise ModelError(f"{path}: no {key}")
        self.top = data.get("top")
        self.clocks = list(data["clocks"])
        self.scan_in = data["scan_in"]
        self.scan_out = data["scan_out"]
        self.black_boxes = list(data.get("black_boxes", []))
        self.modes = {}
        for mode in ("shift", "capture", "reset", "iso_shift", "iso_capture"):
            if mode in data:
                values = {}
                for pin, value in data[mode].items():
                    if value not in (0, 1):
                        raise ModelError(f"{path}: [{mode}] {pin} must be 0 or 1")
                    values[pin] = int(value)
                self.modes[mode] = values
        self.shift = self.modes["shift"]
        self.capture = self.modes["capture"]
        self.units = list(data.get("units", {}).get("cells", []))
        self.port_units = list(data.get("units", {}).get("ports", []))
        self.domains = list(data.get("units", {}).get("domains", data.get("domains", [])))
        self.settings = dict(data.get("atpg", {}))
        self.chain_test = dict(data.get("chain_test", {}))


# ============================================================================
# Model
# ============================================================================

class Model:
    def __init__(self, netlist, top, library, protocol):
        self.protocol = protocol
        self.library = library
        self.netlist = netlist
        with open(netlist, "rb") as handle:
            self.sha256 = hashlib.sha256(handle.read()).hexdigest()
        modules = verilog.read(netlist)
        if top not in modules:
            raise ModelError(f"{netlist}: no module {top}")
        self.top = top
        self.module = modules[top]
        self.modules = modules
        self.graph = Graph()
        self.notes = []
        self.flatten()
        self.build()
        self.finish()

    # ------------------------------------------------------------ nets

    def flatten(self):
        module = self.module
        self.inputs = []
        self.outputs = []
        for port in module.ports:
            direction = module.directions[port]
            if direction == "inout":
                raise ModelError(f"{self.netlist}: inout port {port} is not modelled")
            bits = verilog.range_bits(port, module.ranges[port])
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        ports = set(self.inputs) | set(self.outputs)
        for left, right, place in module.assigns:
            left_bits = verilog.bits_of(module, left, place)
            right_bits = verilog.bits_of(module, right, place)
            if len(left_bits) != len(right_bits):
                right_bits = right_bits[-len(left_bits):] if len(right_bits) > len(left_bits) else \
                    ["1'b0"] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits):
                first, second = find(target), find(source)
                if first == second:
                    continue
                rank = [net for net in (first, second)]
                rank.sort(key=lambda net: (net not in self.inputs, not net.startswith("1'b"), net not in ports, net))
                parent[rank[1]] = rank[0]
        self.find = find

    # ------------------------------------------------------------ nodes

    def build(self):
        graph = self.graph
        library = self.library
        protocol = self.protocol
        module = self.module
        self.instances = []
        self.flops = []
        self.macros = []
        self.stem = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.port_node = {}
        self.output_node = {}
        self.gate_enables = []
        clocks = set(protocol.clocks)
        for pin in protocol.clocks + [pin for mode in protocol.modes.values() for pin in mode]:
            if pin not in self.inputs:
                raise ModelError(f"{protocol.path}: protocol pin {pin} is not an input port of {self.top}")
        for bit in self.inputs:
            node = graph.add(INPUT, (), bit, CLOCK if bit in clocks else 0)
            self.stem[bit] = node
            self.port_node[bit] = node
            self.drivers[bit] = ("port", bit)
        for constant, kind in (("1'b0", CONST0), ("1'b1", CONST1), ("1'bx", CONSTX)):
            self.stem[constant] = graph.add(kind, (), constant)
            self.drivers[constant] = ("constant", constant)

        # Instances and their pins
        names = set()
        for cell_name, name, connections, place in module.instances:
            if name in names:
                raise ModelError(f"{place}: instance name {name} used twice")
            names.add(name)
            model = library.cell(cell_name)
            black_box = library.is_black_box(cell_name)
            if black_box:
                kind = "black_box"
                directions, widths = self.box_pins(cell_name, model, connections, place)
            elif model is None:
                if cell_name in self.modules:
                    raise ModelError(f"{place}: module {cell_name} is not a black box and hierarchy is not read")
                raise ModelError(f"{place}: cell {cell_name} of {name} is in no Liberty file")
            else:
                model.check()
                kind = model.kind
                if kind == "unsupported":
                    raise ModelError(f"{place}: cell {cell_name} of {name} is not modelled")
                directions = {pin: "input" for pin in model.inputs}
                directions.update({pin: "output" for pin in model.outputs})
                widths = {}
            instance = Instance(len(self.instances), name, cell_name, model, kind)
            for pin, items in connections.items():
                base = pin
                if base not in directions:
                    raise ModelError(f"{place}: {cell_name} has no pin {pin}")
                if items is None:
                    continue
                bits = [self.find(bit) for bit in verilog.bits_of(module, items, place)]
                if base in widths:
                    names_of_bits = widths[base]
                    if len(bits) != len(names_of_bits):
                        raise ModelError(f"{place}: {name}.{pin} takes {len(names_of_bits)} bits, gets {len(bits)}")
                    for bit_pin, net in zip(names_of_bits, bits):
                        instance.pins[bit_pin] = net
                        instance.directions[bit_pin] = directions[base]
                else:
                    if len(bits) != 1:
                        raise ModelError(f"{place}: {name}.{pin} takes 1 bit, gets {len(bits)}")
                    instance.pins[pin] = bits[0]
            for pin, direction in directions.items():
                if pin not in widths:
                    instance.directions[pin] = direction
            self.instances.append(instance)
            for pin, net in instance.pins.items():
                if instance.directions[pin] == "output" and kind != "none":
                    if net in self.drivers:
                        raise ModelError(f"{place}: net {net} has a second driver ({name}/{pin})")
                    if net.startswith("1'b"):
                        raise ModelError(f"{place}: output {name}/{pin} drives a constant")
                    self.drivers[net] = ("pin", instance.index, pin)

        # Stems of driven nets
        for instance in self.instances:
            if instance.kind == "none":
                continue
            for pin, net in sorted(instance.pins.items()):
                if instance.directions[pin] != "output":
                    continue
                if instance.kind == "flop":
                    continue
                label = net
                if instance.kind == "black_box":
                    node = graph.add(INPUT, (), label, X)
                else:
                    node = graph.add(BUF, (), label)
                self.stem[net] = node
                instance.outputs[pin] = node
            if instance.kind == "flop":
                for pin in instance.model.outputs:
                    net = instance.pins.get(pin)
                    label = net or f"{instance.name}/{pin}"
                    node = graph.add(BUF, (), label)
                    instance.outputs[pin] = node
                    if net:
                        self.stem[net] = node

        # Undriven nets
        for instance in self.instances:
            if instance.kind == "none":
                continue
            for pin, net in instance.pins.items():
                if instance.directions[pin] == "input" and net not in self.stem:
                    self.notes.append(f"net {net} has no driver; it is taken as unknown")
                    self.stem[net] = graph.add(CONSTX, (), net)
                    self.drivers[net] = ("none", net)

        # Branches and cell logic
        for instance in self.instances:
            if instance.kind == "none":
                continue
            for pin, net in sorted(instance.pins.items()):
                if instance.directions[pin] != "input":
                    continue
                node = graph.add(BUF, [self.stem[net]], f"{instance.name}/{pin}")
                instance.nodes[pin] = node
                self.loads[net].append((instance.index, pin))
            if instance.kind == "black_box":
                continue
            model = instance.model
            pins = dict(instance.nodes)
            for pin in model.inputs:
                if pin not in pins:
                    raise ModelError(f"{instance.name}: input pin {pin} is not connected")
            if instance.kind == "comb":
                for pin in model.outputs:
                    stem = instance.outputs.get(pin)
                    if stem is None:
                        stem = graph.add(BUF, (), f"{instance.name}/{pin}")
                        instance.outputs[pin] = stem
                    graph.gates(read_once(model.functions[pin]), pins, instance.name, target=stem)
            elif instance.kind == "clock_gate":
                latch = graph.gates(read_once(model.enable), pins, instance.name)
                self.gate_enables.append(latch)
                stem = instance.outputs.get(model.gated_pin)
                if stem is None:
                    stem = graph.add(BUF, (), f"{instance.name}/{model.gated_pin}")
                    instance.outputs[model.gated_pin] = stem
                graph.types[stem] = AND
                graph.fanins[stem] = [pins[model.clock_pin], latch]
                graph.flags[stem] |= CLOCK
                graph.flags[pins[model.clock_pin]] |= CLOCK
            elif instance.kind == "flop":
                # The state is a source; the outputs show it after the asynchronous clear and preset,
                # which act within the cycle.
                state = graph.add(INPUT, (), f"{instance.name}.state")
                preset = clear_off = None
                if model.preset is not None:
                    preset = graph.gates(read_once(model.preset), pins, instance.name)
                if model.clear is not None:
                    clear_off = graph.gates(read_once(simplify(("not", model.clear))), pins, instance.name)
                shown = state
                if preset is not None:
                    shown = graph.add(OR, [preset, shown], instance.name)
                if clear_off is not None:
                    shown = graph.add(AND, [clear_off, shown], instance.name)
                if not any(model.state[pin] == 0 for pin in model.outputs):
                    raise ModelError(f"{instance.name}: {instance.cell} has no true state output")
                for pin in model.outputs:
                    node = instance.outputs[pin]
                    graph.types[node] = NOT if model.state[pin] else BUF
                    graph.fanins[node] = [shown]
                graph.flags[pins[model.clock_pin]] |= CLOCK
                next_state = graph.gates(read_once(model.next_state), pins, instance.name)
                captured = graph.add(MUX, [pins[model.clock_pin], state, next_state], instance.name)
                if preset is not None:
                    captured = graph.add(OR, [preset, captured], instance.name)
                if clear_off is not None:
                    captured = graph.add(AND, [clear_off, captured], instance.name)
                # Next state before the clock enable, clear and preset, each compared on its own
                points = [node for node in (next_state, preset, clear_off) if node is not None]
                flop = Flop(instance, state, captured, dict(instance.nodes), points)
                self.flops.append(flop)
            else:
                raise ModelError(f"{instance.name}: cell kind {instance.kind} is not modelled")

        # Output ports
        for bit in self.outputs:
            net = self.find(bit)
            if net not in self.stem:
                raise ModelError(f"{self.netlist}: output port {bit} is not driven")
            node = graph.add(BUF, [self.stem[net]], bit)
            self.output_node[bit] = node
            self.loads[net].append(("port", bit))

        self.mark_clocks()

    def box_pins(self, cell_name, model, connections, place):
        """Pin directions of a black box and the bit pins of its buses, MSB first."""
        directions = {}
        widths = {}
        if model is not None:
            for pin in model.inputs:
                directions[pin] = "input"
            for pin in model.outputs:
                directions[pin] = "output"
            ranges = model.widths
        elif cell_name in self.modules:
            definition = self.modules[cell_name]
            ranges = {}
            for port in definition.ports:
                directions[port] = definition.directions[port]
                if definition.ranges[port] is not None:
                    ranges[port] = definition.ranges[port]
        else:
            raise ModelError(f"{place}: black box {cell_name} has no pin directions in any Liberty or module")
        for pin, items in connections.items():
            if pin not in directions:
                raise ModelError(f"{place}: black box {cell_name} has no pin {pin}")
            if items is None:
                continue
            bits = verilog.bits_of(self.module, items, place)
            span = ranges.get(pin)
            if span is None and len(bits) > 1:
                span = (len(bits) - 1, 0)
            if span is not None:
                widths[pin] = verilog.range_bits(pin, span)
        return directions, widths

    def mark_clocks(self):
        """Flag the clock network from the clock ports through buffers, inverters and clock gates."""
        graph = self.graph
        clocks = [bit for bit in self.protocol.clocks]
        self.clock_nets = {}
        pending = [(bit, bit) for bit in clocks]
        while pending:
            net, root = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets[net] = root
            graph.flags[self.stem[net]] |= CLOCK
            for index, pin in self.loads.get(net, []):
                if index == "port":
                    raise ModelError(f"clock {root} reaches output port {pin}")
                instance = self.instances[index]
                branch = instance.nodes[pin]
                graph.flags[branch] |= CLOCK
                model = instance.model
                if instance.kind == "flop" and pin == model.clock_pin or instance.kind == "black_box":
                    continue
                if instance.kind == "clock_gate" and pin == model.clock_pin:
                    net_out = instance.pins.get(model.gated_pin)
                    if net_out:
                        pending.append((net_out, root))
                    continue
                if instance.kind == "comb" and len(model.inputs) == 1 and len(model.outputs) == 1:
                    tree = simplify(model.functions[model.outputs[0]])
                    if tree in (("var", pin), ("not", ("var", pin))):
                        graph.flags[instance.outputs[model.outputs[0]]] |= CLOCK
                        net_out = instance.pins.get(model.outputs[0])
                        if net_out:
                            pending.append((net_out, root))
                        continue
                raise ModelError(f"clock {root} reaches {instance.cell} {instance.name} pin {pin}, "
                                 "which is neither a clock pin nor a buffer")

    # ------------------------------------------------------------ order

    def finish(self):
        graph = self.graph
        new = graph.order()
        for table in (self.stem, self.port_node, self.output_node):
            for key in table:
                table[key] = new[table[key]]
        self.gate_enables = [new[node] for node in self.gate_enables]
        for instance in self.instances:
            instance.nodes = {pin: new[node] for pin, node in instance.nodes.items()}
            instance.outputs = {pin: new[node] for pin, node in instance.outputs.items()}
        for flop in self.flops:
            flop.q = new[flop.q]
            flop.captured = new[flop.captured]
            flop.points = [new[node] for node in flop.points]
            flop.pins = {pin: new[node] for pin, node in flop.pins.items()}
        self.types, self.starts, self.fanin, self.flags = graph.arrays()
        self.count = len(self.types)
        self.flop_of = {flop.instance.name: flop for flop in self.flops}

    # ------------------------------------------------------------ values

    def values(self, simulator, ports, clock, flop_values, box=2):
        """One three-valued vector (0, 1, 2 = unknown) of every node, from port and flop values."""
        one = np.zeros(self.count, dtype=np.uint64)
        zero = np.zeros(self.count, dtype=np.uint64)
        for bit, node in self.port_node.items():
            if bit in self.protocol.clocks:
                value = clock
            else:
                value = ports.get(bit, 2)
            one[node] = np.uint64(1) if value == 1 else np.uint64(0)
            zero[node] = np.uint64(1) if value == 0 else np.uint64(0)
        for flop in self.flops:
            value = flop_values.get(flop.instance.name, 2)
            one[flop.q] = np.uint64(1) if value == 1 else np.uint64(0)
            zero[flop.q] = np.uint64(1) if value == 0 else np.uint64(0)
        simulator.good(one, zero)
        return np.where(one & np.uint64(1), 1, np.where(zero & np.uint64(1), 0, 2)).astype(np.uint8)

    def steady_flops(self, simulator, ports):
        """Flops whose next state is known with every other flop unknown, held in every cycle of a mode."""
        known = {}
        while True:
            values = self.values(simulator, ports, 1, known)
            found = {flop.instance.name: int(values[flop.captured]) for flop in self.flops
                     if values[flop.captured] != 2 and flop.instance.name not in known}
            if not found:
                return known
            known.update(found)

    def shift_ports(self, mode="shift"):
        """Port values through shift: the protocol's constants, scan inputs unknown, other inputs 0."""
        constants = self.protocol.modes[mode]
        scan = re.compile(re.escape(self.protocol.scan_in) + r"\[\d+\]$")
        return {bit: constants.get(bit, 2 if scan.match(bit) else 0) for bit in self.inputs
                if bit not in self.protocol.clocks}

    def capture_ports(self, mode="capture"):
        constants = self.protocol.modes[mode]
        return {bit: value for bit, value in constants.items()}

    # ------------------------------------------------------------ chains

    def prepare(self, simulator):
        self.simulator = simulator
        self.shift_steady = self.steady_flops(simulator, self.shift_ports())
        self.shift_values = self.values(simulator, self.shift_ports(), 1, self.shift_steady)
        self.trace_chains()
        for flop in self.flops:
            if flop.chain is not None:
                flop.role = "chain"
            elif flop.instance.name in self.shift_steady:
                flop.role = "steady"
                flop.stable = self.shift_steady[flop.instance.name]
            else:
                flop.role = "unknown"
        self.chain_flops = [flop for chain in self.chains for flop in chain.flops]
        self.tie_values = self.values(simulator, {}, 2, {})
        for flop in self.flops:
            instance = flop.instance
            fixed = {pin: int(self.tie_values[self.stem[net]]) for pin, net in instance.pins.items()
                     if instance.directions.get(pin) == "input" and self.tie_values[self.stem[net]] != 2}
            for tree, value in ((instance.model.clear, 0), (instance.model.preset, 1)):
                if tree is not None and liberty.exact(tree, fixed) is None:
                    flop.reset_value = value
                    break
        self.check_resets(simulator)
        self.assign_units()
        self.assign_domains()

    def net_value(self, net, values):
        return values[self.stem[net]]

    def passes(self, instance, pin, values):
        """Output pins that follow `pin` under the given values, with their inversion."""
        model = instance.model
        fixed = {}
        for other, net in instance.pins.items():
            if other != pin and instance.directions.get(other) == "input":
                value = self.net_value(net, values)
                if value != 2:
                    fixed[other] = int(value)
        found = []
        if instance.kind == "comb":
            for out_pin, tree in model.functions.items():
                low = liberty.exact(tree, {**fixed, pin: 0})
                high = liberty.exact(tree, {**fixed, pin: 1})
                if low is not None and high is not None and low != high:
                    found.append((out_pin, low))
        elif instance.kind == "flop":
            if pin == model.clock_pin:
                return found
            low = liberty.exact(model.next_state, {**fixed, pin: 0})
            high = liberty.exact(model.next_state, {**fixed, pin: 1})
            if low is not None and high is not None and low != high:
                for out_pin, inverted in model.state.items():
                    found.append((out_pin, low ^ inverted))
        return found

    def trace_chains(self):
        protocol = self.protocol
        values = self.shift_values
        pattern_in = re.compile(re.escape(protocol.scan_in) + r"\[(\d+)\]$")
        pattern_out = re.compile(re.escape(protocol.scan_out) + r"\[(\d+)\]$")
        scan_ins = sorted(((int(m.group(1)), bit) for bit in self.inputs for m in [pattern_in.match(bit)] if m))
        scan_outs = {int(m.group(1)): bit for bit in self.outputs for m in [pattern_out.match(bit)] if m}
        if not scan_ins:
            raise ModelError(f"{self.netlist}: no scan input port {protocol.scan_in}")

        # Nets that can lead to a scan input of a flop or to a scan output port
        sinks = set()
        for flop in self.flops:
            instance = flop.instance
            for pin in instance.model.inputs:
                if self.passes(instance, pin, values):
                    sinks.add(instance.pins[pin])
        out_nets = {}
        for number, bit in scan_outs.items():
            out_nets[self.find(bit)] = number
            sinks.add(self.find(bit))
        reach = set()
        pending = list(sinks)
        while pending:
            net = pending.pop()
            if net in reach:
                continue
            reach.add(net)
            driver = self.drivers.get(net)
            if driver and driver[0] == "pin":
                instance = self.instances[driver[1]]
                if instance.kind == "comb":
                    pending += [instance.pins[pin] for pin in instance.model.inputs]

        self.chains = []
        owner = {}
        for number, bit in scan_ins:
            if number not in scan_outs:
                raise ModelError(f"chain {number}: no port {protocol.scan_out}[{number}]")
            chain = Chain(number, bit, scan_outs[number])
            paths = []
            stack = [(bit, (), (), 0)]
            while stack:
                net, flops, parities, parity = stack.pop()
                if net in out_nets:
                    if out_nets[net] != number:
                        raise ModelError(f"chain {number}: {bit} reaches {protocol.scan_out}[{out_nets[net]}]")
                    paths.append((flops, parities, parity))
                for index, pin in sorted(self.loads.get(net, []), key=lambda item: (str(item[0]), item[1])):
                    if index == "port":
                        continue
                    instance = self.instances[index]
                    if instance.kind not in ("comb", "flop"):
                        continue
                    for out_pin, inverted in self.passes(instance, pin, values):
                        out_net = instance.pins.get(out_pin)
                        if out_net is None or out_net not in reach and instance.kind == "comb":
                            continue
                        if instance.kind == "flop":
                            if index in flops:
                                raise ModelError(f"chain {number}: scan path loops through {instance.name}")
                            state_parity = parity ^ inverted ^ instance.model.state[out_pin]
                            stack.append((out_net, flops + (index,), parities + (state_parity,),
                                          parity ^ inverted))
                        else:
                            stack.append((out_net, flops, parities, parity ^ inverted))
                if len(paths) > 1:
                    break
            if not paths:
                raise ModelError(f"chain {number}: {bit} reaches no {protocol.scan_out}[{number}] "
                                 "(broken scan chain)")
            if len(paths) > 1:
                raise ModelError(f"chain {number}: {bit} reaches {chain.scan_out} by {len(paths)} paths "
                                 "(a net feeds two scan inputs)")
            flops, parities, parity = paths[0]
            if not flops:
                raise ModelError(f"chain {number}: {bit} reaches {chain.scan_out} through no flop")
            for position, index in enumerate(flops):
                instance = self.instances[index]
                if index in owner:
                    raise ModelError(f"{instance.name} is in chains {owner[index]} and {number}")
                owner[index] = number
                flop = self.flop_of[instance.name]
                flop.chain = chain
                flop.position = position
                chain.flops.append(flop)
            chain.parity = list(parities)
            chain.inverting = bool(parity)
            chain.out_parity = [parity ^ value for value in parities]
            clocks = {self.clock_nets.get(flop.instance.pins.get(flop.instance.model.clock_pin)) for flop in chain.flops}
            if len(clocks) != 1 or None in clocks:
                names = sorted(str(clock) for clock in clocks)
                raise ModelError(f"chain {number}: cells clocked from {', '.join(names)}")
            chain.clock = clocks.pop()
            self.chains.append(chain)
        self.check_stages(values, reach, out_nets)

    def check_stages(self, values, reach, out_nets):
        """Each scan input port and each chain flop must feed exactly one next scan cell, and every flop
        whose scan input shifting selects must lie in a chain."""
        capture = self.values(self.simulator, self.capture_ports(), 1, {})
        in_chain = {flop.instance.index for chain in self.chains for flop in chain.flops}
        starts = [(chain.scan_in, f"{chain.scan_in}") for chain in self.chains]
        starts += [(flop.instance.pins.get(pin), flop.instance.name) for chain in self.chains for flop in chain.flops
                   for pin in flop.instance.model.outputs if flop.instance.pins.get(pin)]
        for net, name in starts:
            targets = set()
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in out_nets:
                    targets.add(("port", out_nets[current]))
                for index, pin in self.loads.get(current, []):
                    if index == "port":
                        continue
                    instance = self.instances[index]
                    for out_pin, inverted in self.passes(instance, pin, values):
                        if instance.kind == "flop":
                            if not self.passes(instance, pin, capture):
                                targets.add(("flop", index))
                        elif instance.pins.get(out_pin) in reach:
                            stack.append(instance.pins[out_pin])
            if len(targets) > 1:
                names = sorted(self.instances[item].name if kind == "flop" else f"scan_out[{item}]"
                               for kind, item in targets)
                raise ModelError(f"{name} feeds more than one scan cell ({', '.join(names[:4])}): "
                                 "a net feeds two scan inputs")
        for flop in self.flops:
            instance = flop.instance
            if instance.index in in_chain:
                continue
            for pin in instance.model.inputs:
                if self.passes(instance, pin, values) and not self.passes(instance, pin, capture):
                    raise ModelError(f"scan flop {instance.name} shifts from its {pin} pin but lies in no chain "
                                     "(a loop or a piece of chain that no scan input reaches)")

    def check_resets(self, simulator):
        """Every chain flop's clear and preset must be held off in capture."""
        ports = self.capture_ports()
        held = {flop.instance.name: flop.stable for flop in self.flops if flop.role == "steady"}
        values = self.values(simulator, ports, 1, held)
        self.capture_steady_values = values
        for flop in self.chain_flops:
            instance = flop.instance
            model = instance.model
            fixed = {pin: int(values[self.stem[net]]) for pin, net in instance.pins.items()
                     if instance.directions.get(pin) == "input" and values[self.stem[net]] != 2}
            for name, tree in (("clear", model.clear), ("preset", model.preset)):
                if tree is None:
                    continue
                if liberty.exact(tree, fixed) != 0:
                    pins = ", ".join(liberty.support(tree))
                    raise ModelError(f"scan flop {instance.name}: its {name} ({pins}) is not held off "
                                     "under the capture constraints")

    # ------------------------------------------------------------ units

    def assign_units(self):
        rules = [(re.compile(pattern), unit) for pattern, unit in self.protocol.units]
        port_rules = [(re.compile(pattern), unit) for pattern, unit in self.protocol.port_units]
        order = []
        for pattern, unit in self.protocol.units + self.protocol.port_units:
            if unit not in order:
                order.append(unit)
        self.unit_order = order
        fallback = self.protocol.settings.get("default_unit", "logic")
        if fallback not in order:
            order.append(fallback)

        def port_unit(bit):
            for pattern, unit in port_rules:
                if pattern.search(bit):
                    return unit
            return fallback

        self.port_unit = {bit: port_unit(bit) for bit in self.inputs + self.outputs}
        for instance in self.instances:
            for pattern, unit in rules:
                if pattern.search(instance.name):
                    instance.unit = unit
                    break
        for instance in self.instances:
            if instance.unit is not None or instance.kind == "none":
                continue
            ports = [net for pin, net in instance.pins.items()
                     if instance.directions.get(pin) == "input" and net in self.port_node]
            ports += [bit for pin, net in instance.pins.items() if instance.directions.get(pin) == "output"
                      for index, bit in self.loads.get(net, []) if index == "port"]
            if ports:
                instance.unit = self.port_unit[sorted(ports)[0]]
        rank = {unit: position for position, unit in enumerate(order)}

        def majority(units):
            if not units:
                return None
            counts = Counter(units)
            return min(counts, key=lambda unit: (-counts[unit], rank.get(unit, len(rank))))

        def out_stem(instance):
            nodes = list(instance.outputs.values())
            return max(nodes) if nodes else -1

        pending = sorted((instance for instance in self.instances if instance.unit is None and instance.kind != "none"),
                         key=lambda instance: (instance.kind == "flop", -out_stem(instance), instance.name))
        for instance in pending:
            units = []
            for pin, net in instance.pins.items():
                if instance.directions.get(pin) != "output":
                    continue
                for index, other in self.loads.get(net, []):
                    if index == "port":
                        units.append(self.port_unit[other])
                    elif self.instances[index].unit is not None:
                        units.append(self.instances[index].unit)
            instance.unit = majority(units)
        for instance in sorted(pending, key=lambda instance: out_stem(instance)):
            if instance.unit is None:
                units = []
                for pin, net in instance.pins.items():
                    if instance.directions.get(pin) != "input":
                        continue
                    driver = self.drivers.get(net)
                    if driver and driver[0] == "pin" and self.instances[driver[1]].unit:
                        units.append(self.instances[driver[1]].unit)
                    elif driver and driver[0] == "port":
                        units.append(self.port_unit[net])
                instance.unit = majority(units) or fallback
        self.units = order

    def assign_domains(self):
        rules = [(re.compile(pattern), name) for pattern, name in self.protocol.domains]
        default = self.protocol.settings.get("default_domain", "main")
        for chain in self.chains:
            names = []
            for flop in chain.flops:
                for pattern, name in rules:
                    if pattern.search(flop.instance.name):
                        names.append(name)
                        break
                else:
                    names.append(default)
            counts = Counter(names)
            chain.domain = min(counts, key=lambda name: (-counts[name], name))
