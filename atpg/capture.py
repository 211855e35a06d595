# ----------------------------------------------------------------------------
# capture.py - one capture cycle: sources, good machine, fault detection
# ----------------------------------------------------------------------------

import numpy as np

from model import X
from simulator import ALL, pack, unpack

UNKNOWN = 2


class Capture:
    """The combinational model of one capture (or reset) cycle in a mode of the protocol."""

    def __init__(self, model, simulator, mode="capture", clock=1, steady=None, observe_boxes=False,
                 free_constraints=False, free_state=False, observe_chains=None, hidden=()):
        self.model = model
        self.simulator = simulator
        self.mode = mode
        self.clock = clock
        protocol = model.protocol
        constants = {} if free_constraints else protocol.modes[mode]
        self.constants = constants
        clocks = set(protocol.clocks)
        self.free = [bit for bit in model.inputs if bit not in clocks and bit not in constants]
        self.free_nodes = np.array([model.port_node[bit] for bit in self.free], dtype=np.int64)
        self.flops = list(model.chain_flops)
        if free_state:
            self.flops += [flop for flop in model.flops if flop.chain is None]
        self.load_nodes = np.array([flop.q for flop in self.flops], dtype=np.int64)
        box_free = [node for node in range(model.count) if model.flags[node] & X] if free_state else []
        self.box_free = np.array(box_free, dtype=np.int64)

        one = np.zeros(model.count, dtype=np.uint64)
        zero = np.zeros(model.count, dtype=np.uint64)
        for bit in protocol.clocks:
            node = model.port_node[bit]
            one[node], zero[node] = (ALL, 0) if clock else (0, ALL)
        for bit, value in constants.items():
            node = model.port_node[bit]
            one[node], zero[node] = (ALL, 0) if value else (0, ALL)
        if not free_state:
            for flop in model.flops:
                if flop.chain is None:
                    value = (steady or {}).get(flop.instance.name, UNKNOWN)
                    if value != UNKNOWN:
                        one[flop.q], zero[flop.q] = (ALL, 0) if value else (0, ALL)
        self.base_one = one
        self.base_zero = zero

        self.observe_nodes = [flop.captured for flop in model.chain_flops] + [model.output_node[bit]
                                                                              for bit in model.outputs]
        observed = np.zeros(model.count, dtype=np.uint8)
        observed[self.observe_nodes] = 1
        self.hidden = set(hidden)
        for position, flop in enumerate(model.chain_flops):
            if observe_chains is not None and flop.chain.index not in observe_chains or position in self.hidden:
                observed[flop.captured] = 0
        if free_state:
            self.observe_extra(observed)
            self.observe_points(observed)
        if observe_boxes:
            for instance in model.instances:
                if instance.kind == "black_box":
                    for pin, node in instance.nodes.items():
                        observed[node] = 1
        self.observed = observed

    def observe_extra(self, observed):
        """Flops in no chain are observed at their next state while their output is used."""
        used = getattr(self.model, "used_flops", None) or []
        for flop in used:
            observed[flop.captured] = 1

    def observe_points(self, observed):
        """The redundancy model also compares what the equivalence tool compares: the next state of every
        observed flop before its clock enable, its clear and preset, and every clock gate's enable."""
        for flop in self.model.flops:
            if observed[flop.captured]:
                observed[flop.points] = 1
        enables = self.model.gate_enables
        if enables:
            observed[enables] = 1

    # ------------------------------------------------------------ simulation

    def sources(self, loads, inputs, extra=None):
        one = self.base_one.copy()
        zero = self.base_zero.copy()
        if len(self.load_nodes):
            words_one, words_zero = pack(loads)
            one[self.load_nodes] = words_one
            zero[self.load_nodes] = words_zero
        if len(self.free_nodes):
            words_one, words_zero = pack(inputs)
            one[self.free_nodes] = words_one
            zero[self.free_nodes] = words_zero
        if extra is not None and len(self.box_free):
            words_one, words_zero = pack(extra)
            one[self.box_free] = words_one
            zero[self.box_free] = words_zero
        return one, zero

    def good(self, loads, inputs, extra=None):
        one, zero = self.sources(loads, inputs, extra)
        self.simulator.good(one, zero)
        return one, zero

    def detect(self, one, zero, faults, fault_ids, count):
        lanes = ALL if count >= 64 else np.uint64((1 << count) - 1)
        return self.simulator.faults(one, zero, faults.node[fault_ids], faults.value[fault_ids], self.observed,
                                     lanes=lanes)

    def expectations(self, one, zero, count):
        """Captured cell values per chain and strobed outputs, per pattern, as 0/1/2 arrays."""
        model = self.model
        nodes = np.array(self.observe_nodes, dtype=np.int64)
        table = unpack(one[nodes], zero[nodes], count)
        cells = table[:, :len(model.chain_flops)]
        outputs = table[:, len(model.chain_flops):]
        return cells, outputs
