# ----------------------------------------------------------------------------
# chaintest.py - flushes, shift-mode fault simulation and loads
# ----------------------------------------------------------------------------

import numpy as np

from model import AND, CLOCK, INPUT, MUX, NAND, NOR, OR

UNKNOWN = 2


def lfsr_bits(count, seed=1):
    """x^31 + x^28 + 1, Fibonacci form, one output bit per shift cycle."""
    state = seed & 0x7FFFFFFF
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def flush_bits(kind, count):
    if kind == "0011":
        return [(0, 0, 1, 1)[cycle % 4] for cycle in range(count)]
    if kind == "lfsr31":
        return lfsr_bits(count)
    raise ValueError(f"unknown flush {kind}")


class Shift:
    """Shift-mode schedules over every chain at once."""

    def __init__(self, model, simulator, mode="shift"):
        self.model = model
        self.simulator = simulator
        self.mode = mode
        self.chains = model.chains
        self.longest = max(len(chain.flops) for chain in self.chains)
        self.ports = list(model.inputs)
        self.port_nodes = np.array([model.port_node[bit] for bit in self.ports], dtype=np.int32)
        constants = model.protocol.modes[mode]
        self.held = np.array([1 if bit in model.protocol.clocks else constants.get(bit, 0) for bit in self.ports],
                             dtype=np.uint8)
        self.scan_column = {chain.index: self.ports.index(chain.scan_in) for chain in self.chains}
        self.observe = np.array([model.output_node[chain.scan_out] for chain in self.chains], dtype=np.int32)
        self.q = np.array([flop.q for flop in model.flops], dtype=np.int32)
        self.captured = np.array([flop.captured for flop in model.flops], dtype=np.int32)
        self.clock_pins = np.array([flop.pins[flop.instance.model.clock_pin] for flop in model.flops], dtype=np.int32)
        self.reset_values = np.array([2 if flop.reset_value is None else flop.reset_value for flop in model.flops],
                                     dtype=np.uint8)

    # ------------------------------------------------------------ loads

    def shift_in(self, chain, cells):
        """Scan input bits, in shift order, that leave a chain holding `cells` (padding first, unknown)."""
        length = len(chain.flops)
        bits = [UNKNOWN] * (self.longest - length)
        for cycle in range(length):
            position = length - 1 - cycle
            value = cells[position]
            bits.append(value ^ chain.parity[position] if value != UNKNOWN else UNKNOWN)
        return bits

    def flush_load(self, kind):
        """Cell values of every chain after shifting the same sequence into every scan input."""
        sequence = flush_bits(kind, self.longest)
        loads = []
        for chain in self.chains:
            length = len(chain.flops)
            cells = []
            for position in range(length):
                bit = sequence[self.longest - 1 - position]
                cells.append(bit ^ chain.parity[position])
            loads.append(cells)
        return loads

    def expected_out(self, chain, cells):
        """Scan output values of the unload, first cycle first."""
        length = len(chain.flops)
        return [cells[length - 1 - step] ^ chain.out_parity[length - 1 - step]
                if cells[length - 1 - step] != UNKNOWN else UNKNOWN for step in range(length)]

    # ------------------------------------------------------------ schedules

    def base(self, cycles):
        scan_ports = [self.scan_column[chain.index] for chain in self.chains]
        return {
            "ports": self.port_nodes,
            "held": self.held,
            "scan_ports": np.array(scan_ports, dtype=np.int32),
            "scan_values": np.full((cycles, len(self.chains)), UNKNOWN, dtype=np.uint8),
            "capture_row": np.full(cycles, -1, dtype=np.int32),
            "observe": self.observe,
            "compare": np.zeros((cycles, len(self.chains)), dtype=np.uint8),
            "expected": np.full((cycles, len(self.chains)), 3, dtype=np.uint8),
        }

    def flush_schedule(self, loads):
        """Load of the given cell values, then the unload with unknown scan inputs."""
        schedule = self.base(2 * self.longest)
        for position, chain in enumerate(self.chains):
            schedule["scan_values"][:self.longest, position] = self.shift_in(chain, loads[position])
            for step, bit in enumerate(self.expected_out(chain, loads[position])):
                if bit != UNKNOWN:
                    schedule["compare"][self.longest + step, position] = 1
                    schedule["expected"][self.longest + step, position] = bit
        return schedule

    def pattern_schedule(self, patterns, outputs):
        """Loads, capture cycles and unloads of patterns back to back. Each pattern gives its cell values
        ("load"), its capture cycles ("rows": input row with clocks as pulsed, expected outputs or None)
        and its expected cell values after them ("cells", 2 where not compared)."""
        longest = self.longest
        cycles = sum(longest + len(pattern["rows"]) for pattern in patterns) + longest
        rows = sum(len(pattern["rows"]) for pattern in patterns)
        schedule = self.base(cycles)
        schedule["capture_values"] = np.zeros((rows, len(self.ports)), dtype=np.uint8)
        schedule["capture_observe"] = np.array([self.model.output_node[bit] for bit in outputs], dtype=np.int32)
        schedule["capture_compare"] = np.zeros((rows, len(outputs)), dtype=np.uint8)
        schedule["capture_expected"] = np.full((rows, len(outputs)), 3, dtype=np.uint8)
        owner = np.zeros(cycles, dtype=np.int32)
        cycle = 0
        row = 0
        for number, pattern in enumerate(patterns):
            owner[cycle:cycle + longest] = number - 1
            cells_start = 0
            for position, chain in enumerate(self.chains):
                length = len(chain.flops)
                cells = [int(value) for value in pattern["load"][cells_start:cells_start + length]]
                schedule["scan_values"][cycle:cycle + longest, position] = self.shift_in(chain, cells)
                cells_start += length
            cycle += longest
            for inputs, expected in pattern["rows"]:
                owner[cycle] = number
                schedule["capture_row"][cycle] = row
                schedule["capture_values"][row] = inputs
                if expected is not None:
                    expected = np.asarray(expected)
                    schedule["capture_compare"][row] = expected != UNKNOWN
                    schedule["capture_expected"][row] = np.where(expected != UNKNOWN, expected, 3)
                cycle += 1
                row += 1
            cells_start = 0
            for position, chain in enumerate(self.chains):
                length = len(chain.flops)
                cells = [int(value) for value in pattern["cells"][cells_start:cells_start + length]]
                cells_start += length
                for step, bit in enumerate(self.expected_out(chain, cells)):
                    if bit != UNKNOWN:
                        schedule["compare"][cycle + step, position] = 1
                        schedule["expected"][cycle + step, position] = bit
        owner[cycle:] = len(patterns) - 1
        schedule["owner"] = owner
        return schedule

    def run(self, nodes, values_stuck, schedule, initial, frozen=None, check=True):
        """frozen: the value of each flop in a lane whose clock the fault stops (2 = unknown)."""
        first, possible, good, good_capture = self.simulator.sequence(nodes, values_stuck, self.q, self.captured,
                                                                      initial, schedule, self.clock_pins, frozen)
        if not check:
            return first, possible, good
        compare, expected = schedule["compare"], schedule["expected"]
        mismatch = np.argwhere((compare == 1) & (good != expected))
        if len(mismatch):
            cycle, position = mismatch[0]
            chain = self.chains[position]
            raise RuntimeError(f"chain {chain.index}: the good machine's {chain.scan_out} reads "
                               f"{good[cycle, position]} in shift cycle {cycle}, expected {expected[cycle, position]}")
        if "capture_expected" in schedule:
            compare, expected = schedule["capture_compare"], schedule["capture_expected"]
            mismatch = np.argwhere((compare == 1) & (good_capture != expected))
            if len(mismatch):
                row, column = mismatch[0]
                raise RuntimeError(f"capture {row}: the good machine's output {column} reads "
                                   f"{good_capture[row, column]}, expected {expected[row, column]}")
        return first, possible, good

    def initial_state(self, after_reset):
        """Chain flops unknown; flops in no chain at their reset value when the test follows a reset."""
        initial = np.full(len(self.model.flops), UNKNOWN, dtype=np.uint8)
        if after_reset:
            for position, flop in enumerate(self.model.flops):
                if flop.chain is None:
                    initial[position] = self.reset_values[position]
        return initial


def shift_sensitive(model, simulator, faults, candidates):
    """Faults that change a value that shifting depends on, with every flop unknown."""
    # Flops in no chain settle on their steady value at the first shift edge, before any compare
    ports = model.shift_ports()
    for chain in model.chains:
        ports[chain.scan_in] = UNKNOWN
    steady = {flop.instance.name: flop.stable for flop in model.flops if flop.role == "steady"}
    static = model.values(simulator, ports, 1, steady)
    needed = np.zeros(model.count, dtype=bool)
    flop_by_q = {flop.q: flop.captured for flop in model.flops}
    stack = [model.output_node[chain.scan_out] for chain in model.chains]
    types, starts, fanin = model.types, model.starts, model.fanin
    while stack:
        node = stack.pop()
        if needed[node]:
            continue
        needed[node] = True
        if types[node] == INPUT:
            if node in flop_by_q:
                stack.append(flop_by_q[node])
            continue
        inputs = [int(item) for item in fanin[starts[node]:starts[node + 1]]]
        if static[node] != UNKNOWN and types[node] in (AND, NAND, OR, NOR):
            control = 0 if types[node] in (AND, NAND) else 1
            held = [item for item in inputs if static[item] == control]
            stack.extend(held or inputs)
            continue
        if static[node] != UNKNOWN and types[node] != MUX:
            stack.extend(item for item in inputs if static[item] != UNKNOWN)
            continue
        if types[node] == MUX and static[inputs[0]] != UNKNOWN:
            stack.append(inputs[0])
            stack.append(inputs[2] if static[inputs[0]] == 1 else inputs[1])
            continue
        stack.extend(inputs)
    watched = needed.copy()
    for flop in model.flops:
        if flop.role == "steady":
            watched[flop.captured] = True
            watched[flop.pins[flop.instance.model.clock_pin]] = True
    one = np.where(static == 1, np.uint64(0xFFFFFFFFFFFFFFFF), np.uint64(0)).astype(np.uint64)
    zero = np.where(static == 0, np.uint64(0xFFFFFFFFFFFFFFFF), np.uint64(0)).astype(np.uint64)
    nodes = faults.node[candidates]
    values = faults.value[candidates]
    changed, maybe = simulator.faults(one, zero, nodes, values, watched.astype(np.uint8), lanes=1, any_change=True)
    return [fault for fault, hit in zip(candidates, changed) if hit], static, needed


def clock_only(model, needed):
    """Nodes from which every path into shifting passes a clock node first."""
    observed = np.zeros(model.count, dtype=bool)
    observed[[flop.captured for flop in model.flops]] = True
    observed[list(model.output_node.values())] = True
    clock = (model.flags & CLOCK) != 0
    out_start = model.out_start.tolist()
    fanout = model.fanout.tolist()
    reaches = [False] * model.count
    needed_list = needed.tolist()
    for node in range(model.count - 1, -1, -1):
        if clock[node]:
            continue
        if observed[node]:
            reaches[node] = True
            continue
        for user in fanout[out_start[node]:out_start[node + 1]]:
            if needed_list[user] and reaches[user]:
                reaches[node] = True
                break
    return ~np.array(reaches, dtype=bool)
