# ----------------------------------------------------------------------------
# faults.py - stuck-at fault list, collapsing and structural classes
# ----------------------------------------------------------------------------

import numpy as np

import liberty
from model import AND, BUF, CLOCK, INPUT, MUX, NAND, NOR, NOT, OR, XNOR, XOR, Site


class FaultList:
    def __init__(self, model):
        self.model = model
        self.sites = []
        self.build_sites()
        count = len(self.sites)
        self.count = 2 * count
        self.node = np.repeat(np.array([site.node for site in self.sites], dtype=np.int32), 2)
        self.value = np.tile(np.array([0, 1], dtype=np.uint8), count)
        self.name = [f"{site.name}" for site in self.sites for value in (0, 1)]
        self.parent = list(range(self.count))
        self.collapse()
        self.representative = np.array([self.find(fault) for fault in range(self.count)], dtype=np.int64)
        self.classes = [None] * self.count
        self.pattern = [-1] * self.count
        self.reason = [""] * self.count
        self.unit = [self.site_unit(self.sites[fault // 2]) for fault in range(self.count)]

    # ------------------------------------------------------------ sites

    def build_sites(self):
        model = self.model
        flags = model.flags
        self.site_of = {}

        def add(site):
            self.site_of[site.name] = len(self.sites)
            self.sites.append(site)

        for bit in model.inputs:
            node = model.port_node[bit]
            add(Site(bit, node, "input_port", clock=bool(flags[node] & CLOCK), net=bit))
        for bit in model.outputs:
            add(Site(bit, model.output_node[bit], "output_port", net=model.find(bit)))
        for instance in model.instances:
            if instance.kind in ("none", "black_box"):
                continue
            cell = instance.model
            for pin in sorted(cell.inputs + cell.outputs):
                if pin in cell.inputs:
                    node = instance.nodes[pin]
                    kind = "input_pin"
                else:
                    node = instance.outputs[pin]
                    kind = "output_pin"
                add(Site(f"{instance.name}/{pin}", node, kind, instance.index, pin, bool(flags[node] & CLOCK),
                         instance.pins.get(pin)))

    def site_unit(self, site):
        if site.instance is not None:
            return self.model.instances[site.instance].unit
        return self.model.port_unit[site.name]

    def fault(self, name, value):
        return 2 * self.site_of[name] + int(value)

    def label(self, fault):
        return f"{self.name[fault]}/{fault & 1}"

    # ------------------------------------------------------------ collapsing

    def find(self, fault):
        parent = self.parent
        while parent[fault] != fault:
            parent[fault] = parent[parent[fault]]
            fault = parent[fault]
        return fault

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        key = lambda fault: (self.name[fault], fault & 1)
        if key(second) < key(first):
            first, second = second, first
        self.parent[second] = first

    def collapse(self):
        """Equivalent faults: a pin fault with the same faulty function as an output fault, and a net's
        single load with its driver."""
        model = self.model
        tables = {}
        for instance in model.instances:
            if instance.kind != "comb" or len(instance.model.outputs) != 1 or not instance.model.inputs:
                continue
            cell = instance.model
            if cell.name not in tables:
                tables[cell.name] = cell_equivalences(cell)
            for pin, value, other_pin, other_value in tables[cell.name]:
                first = self.fault(f"{instance.name}/{pin}", value)
                second = self.fault(f"{instance.name}/{other_pin}", other_value)
                self.union(first, second)
        for net, loads in model.loads.items():
            loads = [load for load in loads if load[0] == "port" or model.instances[load[0]].kind != "none"]
            if len(loads) != 1:
                continue
            index, pin = loads[0]
            if index == "port":
                load_site = pin
            else:
                instance = model.instances[index]
                if instance.kind == "black_box":
                    continue
                load_site = f"{instance.name}/{pin}"
            driver = model.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                driver_site = driver[1]
            elif driver[0] == "pin":
                instance = model.instances[driver[1]]
                if instance.kind == "black_box":
                    continue
                driver_site = f"{instance.name}/{driver[2]}"
            else:
                continue
            for value in (0, 1):
                self.union(self.fault(driver_site, value), self.fault(load_site, value))

    # ------------------------------------------------------------ structure

    def structure(self, tie_values, roots, nonscan):
        """UD.UU, UD.TI and UD.BL from tie cells and constant nets alone.

        roots are the observed nodes; nonscan lists (q, captured, clock branch) of flops in no chain,
        which observe their inputs only while their output is used and their clock is not tied.
        """
        model = self.model
        used = reach(model, roots, nonscan, None, tie_values)
        live = reach(model, roots, nonscan, tie_values, tie_values)
        self.used = used
        self.live = live
        classes = {}
        for fault in range(self.count):
            node = self.node[fault]
            value = self.value[fault]
            site = self.sites[fault // 2]
            if not used[node]:
                classes[fault] = "UD.UU"
            elif tie_values[node] == (0 if site.clock else value):
                classes[fault] = "UD.TI"
            elif not live[node]:
                classes[fault] = "UD.BL"
        return classes


def cell_equivalences(cell):
    """Pairs of single-pin faults of a one-output cell with equal faulty functions."""
    output = cell.outputs[0]
    tree = cell.functions[output]
    pins = cell.inputs
    faulty = {}
    for value in (0, 1):
        faulty[(output, value)] = tuple([value] * (1 << len(pins)))
    for pin in pins:
        for value in (0, 1):
            table = []
            for code in range(1 << len(pins)):
                assignment = {name: code >> bit & 1 for bit, name in enumerate(pins)}
                assignment[pin] = value
                table.append(liberty.evaluate(tree, assignment))
            faulty[(pin, value)] = tuple(table)
    groups = {}
    for key in sorted(faulty):
        groups.setdefault(faulty[key], []).append(key)
    pairs = []
    for members in groups.values():
        for other in members[1:]:
            pairs.append((members[0][0], members[0][1], other[0], other[1]))
    return pairs


def reach(model, roots, nonscan, known, tie_values):
    """Nodes from which a change can reach a root; with `known` values, side inputs held at a
    controlling value block the path."""
    types = model.types
    starts = model.starts
    fanin = model.fanin
    marked = np.zeros(model.count, dtype=bool)
    flop_by_q = {q: (captured, clock) for q, captured, clock in nonscan}
    stack = list(roots)
    while stack:
        node = stack.pop()
        if marked[node]:
            continue
        marked[node] = True
        kind = types[node]
        if kind == INPUT:
            if node in flop_by_q:
                captured, clock = flop_by_q[node]
                if tie_values[clock] == 2:
                    stack.append(captured)
            continue
        inputs = fanin[starts[node]:starts[node + 1]]
        if known is None or kind in (BUF, NOT, XOR, XNOR):
            stack.extend(int(item) for item in inputs)
            continue
        values = [known[item] for item in inputs]
        if kind in (AND, NAND, OR, NOR):
            control = 0 if kind in (AND, NAND) else 1
            held = values.count(control)
            for item, value in zip(inputs, values):
                if held == 0 or (held == 1 and value == control):
                    stack.append(int(item))
        elif kind == MUX:
            select, low, high = (int(item) for item in inputs)
            if not (values[1] != 2 and values[1] == values[2]):
                stack.append(select)
            if values[0] != 1:
                stack.append(low)
            if values[0] != 0:
                stack.append(high)
    return marked
