#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py - sign-off power by group, unit, rail and macro access
# ----------------------------------------------------------------------------

import argparse
import collections
import itertools
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, bits  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PORTS = ("clk", "txclk")
SWITCHED_PREFIX = "u_canceller/"
REGISTER_CELL = re.compile(r"^sg13g2_sdf")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_slgcp")
PASS_CELL = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
MACRO_CELL = re.compile(r"^RM_IHPSG13")
GENERATE_INDEX = re.compile(r"\b(g_\w+)\[\d+\]")
SPARE_PREFIXES = ("eco2_spare", "lp_spare")


# ============================================================================
# Inputs
# ============================================================================

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["instance"]] = {
                "cell": fields["cell"],
                "internal": float(fields["internal_w"]),
                "switching": float(fields["switching_w"]),
                "leakage": float(fields["leakage_w"]),
                "total": float(fields["total_w"]),
            }
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def pin_key(instance, pin):
    """Activity key of an instance pin: hierarchy joined with dots."""
    return instance.replace("/", ".") + "." + pin


def read_macro_lib(path):
    """Scalar internal energies by pin: (pin or bus range, when, rise pJ, fall pJ)."""
    text = Path(path).read_text()
    leakage_nw = float(re.search(r"cell_leakage_power\s*:\s*([\d.]+)", text).group(1))
    entries = []
    pin = None
    group = None
    kind = None
    for line in text.splitlines():
        if match := re.match(r"\s*pin\s*\(\s*([^)]+?)\s*\)", line):
            pin = match.group(1)
        elif re.match(r"\s*internal_power\s*\(", line):
            group = {"when": "", "rise": 0.0, "fall": 0.0, "seen": 0}
        elif group is None:
            continue
        elif match := re.match(r'\s*when\s*:\s*"([^"]*)"', line):
            group["when"] = match.group(1)
        elif match := re.match(r"\s*(rise|fall)_power\s*\(", line):
            kind = match.group(1)
        elif match := re.match(r'\s*values\s*\(\s*"?([-\d.eE]+)"?\s*\)', line):
            group[kind] = float(match.group(1))
            group["seen"] += 1
            if group["seen"] == 2:
                entries.append((pin, group["when"], group["rise"], group["fall"]))
                group = None
    return entries, leakage_nw


def expand_pins(spec):
    match = re.match(r"(\w+)\[(\d+):(\d+)\]$", spec)
    if not match:
        return [spec]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


class Duty:
    """Counts of the simulator's duty run over the sign-off's power window."""

    def __init__(self, path):
        self.window = None
        self.groups = {}
        self.banks = {}
        self.pins = {}
        self.gates = {}
        self.loads = {}
        self.shared = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if line.startswith("DUTY window"):
                numbers = re.findall(r"[\d.]+", line)
                self.window = (float(numbers[0]), float(numbers[1]), int(numbers[2]))
            elif fields[0] == "DUTY group":
                kind = fields[4].strip() if len(fields) > 4 else ""
                self.groups[fields[1]] = (float(fields[2]), float(fields[3]), kind)
            elif fields[0] == "DUTY bank":
                self.banks[int(fields[1])] = [int(value) for value in fields[2:]]
            elif fields[0] == "DUTY pins":
                self.pins[int(fields[1])] = [int(value) for value in fields[2:]]
            elif fields[0] == "DUTY gate":
                self.gates[gate_cell(fields[1])] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "DUTY load":
                self.loads[gate_cell(fields[1])] = int(fields[2])
            elif fields[0].startswith("DUTY shared"):
                self.shared[fields[0].split()[-1]] = [int(value) for value in fields[1:]]
        if not self.window or not self.banks:
            sys.exit(f"error: {path} has no window or bank counts of the duty run")

    @property
    def cycles(self):
        return self.window[2]

    @property
    def seconds(self):
        return (self.window[1] - self.window[0]) * 1e-9

    def states(self, bank):
        """Clock edges of one macro by its pin state (MEN, WEN, REN)."""
        counts = self.banks[bank]
        states = {(1, 0, 1): counts[0], (1, 1, 0): counts[1], (1, 1, 1): counts[2]}
        if len(counts) >= 7:
            states[(0, 1, 0)], states[(0, 0, 1)], states[(0, 1, 1)], states[(1, 0, 0)] = counts[3:7]
        else:
            # Release 1.3's run: A_WEN was the queue's shared write_fire
            fire = self.groups.get("u_canceller/u_store.u_queue.write_fire", (0.0, 0.0, ""))[0] * self.cycles
            states[(0, 1, 0)] = round(fire) - counts[1] - counts[2]
        states[(0, 0, 0)] = self.cycles - sum(states.values())
        return states


def gate_cell(path):
    """Netlist name of a clock_gate instance's cell from the simulator's path."""
    local = path.split("sesia_vec_tb.dut.", 1)[-1]
    if local.startswith("u_canceller."):
        local = "u_canceller/" + local[len("u_canceller."):]
    return local + ".u_cell"


# ============================================================================
# Netlist: connectivity, rails and clock network
# ============================================================================

class Design:

    def __init__(self, path):
        netlist = Netlist(path)
        module = next(iter(netlist.modules.values()))
        self.cells = {}
        self.rail = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance in module.instances:
            self.cells[instance.name] = instance.cell
            for pin, (connection, _) in instance.pins.items():
                plain_pin = pin.lstrip("\\").rstrip("!")
                if plain_pin in ("VDD", "VSS", "VDDARRAY"):
                    if plain_pin == "VDD":
                        self.rail[instance.name] = connection
                    continue
                for net in bits(connection):
                    if plain_pin in OUTPUT_PINS:
                        self.outputs[instance.name].append(net)
                        self.driver[net] = instance.name
                    else:
                        self.inputs[instance.name].append((plain_pin, net))
                        self.loads[net].append((instance.name, plain_pin))
        self.output_ports = module.outputs

    def clock_network(self):
        """Buffers, inverters and clock gates reached from the clock ports through their data input.

        Each cell maps to its port and to the nearest clock gate above it
        (None on the ungated tree); a gate maps to the gate above itself.
        """
        tree = {}
        nets = [(port, port, None) for port in CLOCK_PORTS]
        while nets:
            net, port, gate = nets.pop()
            for name, pin in self.loads.get(net, ()):
                cell = self.cells[name]
                is_gate = CLOCK_GATE_CELL.match(cell) and pin == "CLK"
                passes = PASS_CELL.match(cell) and pin == "A" or is_gate
                if passes and name not in tree:
                    tree[name] = (port, gate)
                    nets.extend((output, port, name if is_gate else gate) for output in self.outputs[name])
        return tree

    def clocked(self, tree):
        """Registers and macros with the clock gate above their clock pin (None where ungated)."""
        gate_of = {}
        for name, (_, gate) in tree.items():
            below = name if CLOCK_GATE_CELL.match(self.cells[name]) else gate
            for net in self.outputs[name]:
                for load, pin in self.loads.get(net, ()):
                    if pin in ("CLK", "A_CLK") and load not in tree:
                        gate_of[load] = below
        return gate_of


def gate_levels(design, tree):
    """Clock gates by level: 1 below the ports' trees, 2 below a gate of level 1."""
    levels = {}
    for name, (_, gate) in tree.items():
        if CLOCK_GATE_CELL.match(design.cells[name]):
            level = 1
            above = gate
            while above:
                level += 1
                above = tree[above][1]
            levels[name] = level
    return levels


# ============================================================================
# Classes and units
# ============================================================================

def instance_class(name, cell, tree):
    if MACRO_CELL.match(cell):
        return "macro"
    if name in tree:
        return "clock"
    if REGISTER_CELL.match(cell):
        return "register"
    return "combinational"


def is_named(name):
    local = name[len(SWITCHED_PREFIX):] if name.startswith(SWITCHED_PREFIX) else name
    return local.startswith(("u_", "g_") + SPARE_PREFIXES)


def named_unit(name):
    switched = name.startswith(SWITCHED_PREFIX)
    local = name[len(SWITCHED_PREFIX):] if switched else name
    if local.startswith(SPARE_PREFIXES):
        unit = "spare cells"
    else:
        unit = GENERATE_INDEX.sub(r"\1[*]", local.split(".")[0])
        unit = re.sub(r"^u_iso\w*(\[\*\]|\[\d+\])?$", "u_iso_* (clamps)", unit)
        unit = re.sub(r"\[\d+\]$", "", unit)
    return ("u_canceller/" + unit) if switched else unit


def assign_units(design, classes, overrides):
    """Named cells by name; tool-added cells by the nearest register, macro or port that they feed."""
    units = {}
    frontier = []
    for name in design.cells:
        rule = next((unit for pattern, unit in overrides if pattern.search(name)), None)
        if rule:
            units[name] = rule
        elif is_named(name) or classes[name] in ("register", "macro"):
            units[name] = named_unit(name)
        else:
            continue
        if classes[name] in ("register", "macro") or rule:
            frontier.append(name)
    for net, driver in design.driver.items():
        if net.split("[")[0] in design.output_ports and driver not in units:
            units[driver] = "output port buffers"
            frontier.append(driver)
    while frontier:
        following = []
        for sink in frontier:
            for _, net in design.inputs[sink]:
                source = design.driver.get(net)
                if not source or source in units or classes[source] == "clock":
                    continue
                unit = units[sink]
                if source.startswith(SWITCHED_PREFIX) and not unit.startswith("u_canceller/"):
                    continue
                units[source] = unit
                following.append(source)
        frontier = following
    for name in design.cells:
        if name not in units:
            units[name] = "u_canceller/(other)" if name.startswith(SWITCHED_PREFIX) else "(other)"
    return units


def natural(name):
    """Sort key that puts g_bank[2] before g_bank[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_group(name):
    group = re.sub(r"\$_\w+$", "", name)
    group = GENERATE_INDEX.sub(r"\1[*]", group)
    group = re.sub(r"(\[\d+\])+$", "", group)
    group = re.sub(r"spare_([bs])\d+_", r"spare_\1*_", group)
    return group


# ============================================================================
# Macro energies
# ============================================================================

def when_duty(expression, duties):
    """Probability of a when-condition with every pin independent."""
    tokens = re.findall(r"\w+|[!&|()]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            position += 1
            return value
        return duties[token]

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            value *= primary()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            other = both()
            value = value + other - value * other
        return value

    return either()


def pin_group(pin):
    base = pin.split("[")[0]
    return "BIST pins" if base.startswith("A_BIST") else base


def macro_power(macros, entries, activity):
    """Internal power per pin group and A_CLK condition, as the power engine sums it."""
    power = collections.defaultdict(float)
    conditions = collections.defaultdict(float)
    for macro in macros:
        duties = {}
        for key, (_, duty) in activity.items():
            if key.startswith(macro.replace("/", ".") + "."):
                duties[key.rsplit(".", 1)[1]] = duty
        for spec, when, rise, fall in entries:
            for pin in expand_pins(spec):
                toggles, _ = activity.get(pin_key(macro, pin), (0.0, 0.0))
                duty = when_duty(when, duties) if when else 1.0
                watts = (rise + fall) / 2 * 1e-12 * duty * toggles
                power[pin_group(pin)] += watts
                if pin == "A_CLK":
                    conditions[when] += watts
    return power, conditions


def clock_states(entries):
    """A_CLK energy of one clock edge (pJ) by pin state (MEN, WEN, REN)."""
    energy = {}
    for spec, when, rise, fall in entries:
        if spec != "A_CLK" or not when:
            continue
        for state in itertools.product((0, 1), repeat=3):
            duties = dict(zip(("A_MEN", "A_WEN", "A_REN"), state))
            if when_duty(when, duties) == 1.0:
                energy[state] = energy.get(state, 0.0) + rise + fall
    return energy


def counted_clock(entries, duty):
    """A_CLK power of every macro from the duty run's pin states, by state (W)."""
    energy = clock_states(entries)
    power = collections.defaultdict(float)
    counts = collections.Counter()
    for bank in duty.banks:
        for state, count in duty.states(bank).items():
            counts[state] += count
            power[state] += count * energy.get(state, 0.0) * 1e-12 / duty.seconds
    return counts, power, energy


def macro_split(design, rows, entries, activity):
    """The engine's macro power by pin and condition, with A_DOUT switching and leakage (W)."""
    macros = sorted((name for name in design.cells if MACRO_CELL.match(design.cells[name])), key=natural)
    pins, conditions = macro_power(macros, entries, activity)
    return {
        "macros": macros,
        "pins": pins,
        "conditions": conditions,
        "switching": sum(rows[name]["switching"] for name in macros),
        "leakage": sum(rows[name]["leakage"] for name in macros),
        "sign_off": sum(rows[name]["total"] for name in macros),
    }


def counted_total(total, split, clock):
    """Macro power and total with A_CLK from counted accesses in place of the engine's (W)."""
    others = sum(watts for group, watts in split["pins"].items() if group != "A_CLK")
    macro = others + sum(clock.values()) + split["switching"] + split["leakage"]
    return macro, total - split["sign_off"] + macro


# ============================================================================
# Tables
# ============================================================================

def table(title, header, rows, out):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title, file=out)
    print("", file=out)
    print(rule, file=out)
    for index, row in enumerate(cells):
        line = "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths)))
        print(line.rstrip(), file=out)
        if index == 0:
            print(rule, file=out)
    print(rule, file=out)
    print("", file=out)


def mw(watts):
    return f"{watts * 1e3:.3f}"


class Breakdown:
    """The sign-off's power run with the netlist's classes, units, clock gates and rails."""

    def __init__(self, instances, activity, macro_lib, netlist, groups=None):
        self.rows = read_instances(instances)
        self.activity = read_activity(activity)
        self.entries, _ = read_macro_lib(macro_lib)
        self.design = Design(netlist)
        self.tree = self.design.clock_network()
        self.levels = gate_levels(self.design, self.tree)
        self.gate_of = self.design.clocked(self.tree)
        self.frequency = self.activity["clk"][0] / 2
        overrides = []
        if groups:
            for line in Path(groups).read_text().splitlines():
                if line.strip() and not line.startswith("#"):
                    pattern, unit = line.split("\t")[:2]
                    overrides.append((re.compile(pattern), unit))

        # Every powered instance must be in the netlist
        missing = [name for name, row in self.rows.items()
                   if name not in self.design.cells and row["total"] > 1e-9]
        if missing:
            sys.exit(f"error: {len(missing)} powered instances are not in the netlist, such as {missing[:3]}")
        self.classes = {name: instance_class(name, cell, self.tree) for name, cell in self.design.cells.items()}
        self.units = assign_units(self.design, self.classes, overrides)
        self.total = sum(row["total"] for row in self.rows.values())
        self.split = macro_split(self.design, self.rows, self.entries, self.activity)

    def power(self, name):
        return self.rows[name]["total"] if name in self.rows else 0.0

    def toggles(self, instance, pin):
        """Toggles per clk cycle of one pin in the activity."""
        return self.activity.get(pin_key(instance, pin), (0.0, 0.0))[0] / self.frequency

    def group_gates(self):
        """Clock gates below another gate: the register-group gates."""
        return sorted((name for name, level in self.levels.items() if level >= 2), key=natural)

    def behind(self, gate):
        """Tree cells and clocked cells below one gate."""
        cells = [name for name, (_, above) in self.tree.items() if above == gate]
        clocked = [name for name, above in self.gate_of.items() if above == gate]
        return cells, clocked

    def clock_key(self, name):
        if CLOCK_GATE_CELL.match(self.design.cells[name]):
            return "register-group gates" if self.levels[name] >= 2 else "branch gate (u_clock_gate)"
        port, gate = self.tree[name]
        if port == "txclk":
            return "txclk tree"
        if gate is None:
            return "clk tree, ungated"
        if self.levels[gate] >= 2:
            return "clk trees behind the register-group gates"
        return "clk tree, gated branch above the group gates"

    def group_key(self, name):
        if name not in self.design.cells:
            return ("combinational", "fill, tap and antenna cells")
        kind = self.classes[name]
        if kind == "clock":
            return ("clock", self.clock_key(name))
        if kind == "register":
            if name.startswith("u_through_bus."):
                return ("register", "through bus flops (txclk)")
            gate = self.gate_of.get(name)
            if gate and self.levels[gate] >= 2:
                return ("register", "flops behind the register-group gates")
            return ("register", "other flops on clk")
        if kind == "macro":
            return ("macro", "SRAM macros")
        if BUFFER_CELL.match(self.design.cells[name]):
            return ("combinational", "buffers and delay cells (repair, trees, ports)")
        return ("combinational", "logic gates")


def write_pins(breakdown, duty):
    """Write-pin toggles of each macro over the window against what its own writes allow.

    Between two writes A_WEN, A_DIN and A_BM rest, so each pin toggles at
    most once into and once out of each write.
    """
    rows = []
    cycles = duty.cycles
    for macro in breakdown.split["macros"]:
        bank = int(re.search(r"g_bank\[(\d+)\]", macro).group(1))
        writes = duty.states(bank)[(1, 1, 0)] + duty.states(bank)[(1, 1, 1)]
        figures = {}
        for pin, width in (("A_WEN", 1), ("A_DIN", 64), ("A_BM", 64)):
            names = [pin] if width == 1 else [f"{pin}[{bit}]" for bit in range(width)]
            figures[pin] = max(breakdown.toggles(macro, name) for name in names) * cycles
        rows.append((macro, writes, figures))
    return rows


def print_breakdown(breakdown, duty, report, top, out):
    design = breakdown.design
    rows = breakdown.rows
    total = breakdown.total

    # Power by group
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        key = breakdown.group_key(name)
        groups[key][0] += 1
        groups[key][1] += row["total"]
    body = []
    for kind in ("clock", "register", "combinational", "macro"):
        subtotal = sum(value[1] for key, value in groups.items() if key[0] == kind)
        count = sum(value[0] for key, value in groups.items() if key[0] == kind)
        body.append([kind, count, mw(subtotal), f"{100 * subtotal / total:.1f}"])
        for key in sorted((key for key in groups if key[0] == kind), key=lambda key: -groups[key][1]):
            body.append(["  " + key[1], groups[key][0], mw(groups[key][1]), f"{100 * groups[key][1] / total:.1f}"])
    body.append(["total", sum(value[0] for value in groups.values()), mw(total), "100.0"])
    table("Power by group (mW).", ["group", "cells", "mW", "%"], body, out)

    # Check against the report's own split
    if report:
        figures = json.load(open(report))["figures"]
        check = [["total", mw(total), f"{figures['power_mw']:.3f}"]]
        for kind, figure in (("clock", "clock_power_mw"), ("register", "sequential_power_mw"),
                             ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
            mine = sum(value[1] for key, value in groups.items() if key[0] == kind)
            check.append([kind, mw(mine), f"{figures[figure]:.3f}"])
        table("Groups against the sign-off report (mW).", ["group", "this table", "report.json"], check, out)
        worst = max(abs(float(row[1]) - float(row[2])) for row in check)
        if worst > 0.001:
            sys.exit(f"error: the groups differ from the report by {worst:.4f} mW")

    # Power by unit
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in rows.items():
        if name in design.cells and breakdown.classes[name] != "clock":
            by_unit[breakdown.units[name]][breakdown.classes[name]] += row["total"]
    clock_total = sum(row["total"] for name, row in rows.items()
                      if name in design.cells and breakdown.classes[name] == "clock")
    body = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        parts = by_unit[unit]
        body.append([unit, mw(parts["register"]), mw(parts["combinational"]), mw(parts["macro"]),
                     mw(sum(parts.values()))])
    body.append(["clock network", "", "", "", mw(clock_total)])
    body.append(["total", mw(sum(p["register"] for p in by_unit.values())),
                 mw(sum(p["combinational"] for p in by_unit.values())),
                 mw(sum(p["macro"] for p in by_unit.values())), mw(total)])
    table("Power by unit (mW).", ["unit", "registers", "combinational", "macros", "total"], body, out)

    # Power by rail
    rails = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    odd = []
    for name, row in rows.items():
        if name not in design.cells:
            continue
        rail = design.rail.get(name, "none")
        rails[rail][breakdown.classes[name]] += row["total"]
        counts[rail] += 1
        if (rail == "VDD_SW") != name.startswith(SWITCHED_PREFIX) and not MACRO_CELL.match(design.cells[name]):
            odd.append(name)
    body = []
    for rail in sorted(rails):
        parts = rails[rail]
        body.append([rail, counts[rail], mw(parts["clock"]), mw(parts["register"]), mw(parts["combinational"]),
                     mw(parts["macro"]), mw(sum(parts.values()))])
    table("Power by rail (mW), from each cell's supply pin in the netlist.",
          ["rail", "cells", "clock", "registers", "combinational", "macros", "total"], body, out)
    by_kind = collections.Counter(re.split(r"_?\d", name.split("/")[-1])[0] for name in odd)
    by_name = sum(row["total"] for name, row in rows.items()
                  if name.startswith(SWITCHED_PREFIX) or MACRO_CELL.match(row["cell"]))
    print(f"By name alone (u_canceller and the macros) VDD_SW would carry {mw(by_name)} mW. "
          f"{len(odd)} cells sit on the other rail than their name says, "
          f"{sum(rows[name]['total'] for name in odd) * 1e3:.3f} mW "
          f"({', '.join(f'{kind} {count}' for kind, count in by_kind.most_common(6))}).", file=out)
    print("", file=out)

    # Register-group gates and the trees behind them
    gates = breakdown.group_gates()
    if gates:
        body = []
        kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0, 0.0, 0.0])
        for gate in gates:
            cells, clocked = breakdown.behind(gate)
            tree_mw = sum(breakdown.power(name) for name in cells)
            flops_mw = sum(breakdown.power(name) for name in clocked)
            enable = duty.gates[gate][0] / duty.cycles if duty and gate in duty.gates else None
            pulses = breakdown.toggles(gate, "GCLK") / 2
            body.append([gate.split("/")[-1].removesuffix(".u_cell"),
                         f"{enable:.4f}" if enable is not None else "", f"{pulses:.4f}",
                         mw(breakdown.power(gate)), len(cells), mw(tree_mw), len(clocked), mw(flops_mw)])
            kind = kinds[GENERATE_INDEX.sub(r"\1[*]", body[-1][0])]
            kind[0] += 1
            kind[1] += enable or 0.0
            kind[2] += pulses
            kind[3] += len(cells)
            kind[4] += tree_mw
            kind[5] += len(clocked)
            kind[6] += flops_mw
            kind[7] += breakdown.power(gate)
        header = ["gate", "enable duty", "GCLK pulses", "gate mW", "tree cells", "tree mW", "flops", "flops mW"]
        totals = ["total", "", "", mw(sum(kind[7] for kind in kinds.values())),
                  sum(kind[3] for kind in kinds.values()), mw(sum(kind[4] for kind in kinds.values())),
                  sum(kind[5] for kind in kinds.values()), mw(sum(kind[6] for kind in kinds.values()))]
        summary = [[f"{name} ({kind[0]})", f"{kind[1] / kind[0]:.4f}" if duty else "", f"{kind[2] / kind[0]:.4f}",
                    mw(kind[7]), kind[3], mw(kind[4]), kind[5], mw(kind[6])] for name, kind in sorted(kinds.items())]
        table(f"The {len(gates)} register-group gates by kind, with the clock tree and the flops behind them; "
              "enable duty from the simulator, GCLK pulses per clk cycle from the sign-off's activity "
              "(mean of a kind; mW summed).", header, summary + [totals], out)
        table("Each register-group gate (u_canceller, mW).", header, body + [totals], out)

    # Macros by access, as the power engine computed it
    split = breakdown.split
    body = [[f"A_CLK, {when}", mw(watts)] for when, watts in sorted(split["conditions"].items(),
                                                                    key=lambda item: -item[1])]
    for group in sorted(split["pins"], key=lambda group: -split["pins"][group]):
        if group not in ("A_CLK", "A_DOUT"):
            body.append([group, mw(split["pins"][group])])
    body.append(["A_DOUT nets (switching)", mw(split["switching"])])
    body.append(["leakage", mw(split["leakage"])])
    computed = sum(split["pins"].values()) + split["switching"] + split["leakage"]
    body.append(["total", mw(computed)])
    body.append(["sign-off macro total", mw(split["sign_off"])])
    table(f"Macro power of the {len(split['macros'])} macros by pin and A_CLK condition, "
          "with the pins' duties taken as independent (mW).", ["pin or condition", "mW"], body, out)

    # Macros by counted accesses
    if duty:
        counts, clock, energy = counted_clock(breakdown.entries, duty)
        names = {(1, 0, 1): "reads (MEN, REN)", (1, 1, 0): "writes (MEN, WEN)",
                 (1, 1, 1): "read and write in one cycle", (0, 1, 0): "idle with WEN high",
                 (0, 0, 1): "idle with REN high", (0, 1, 1): "idle with WEN and REN high",
                 (1, 0, 0): "enabled without access", (0, 0, 0): "idle"}
        body = []
        for state, name in names.items():
            count = counts.get(state, 0)
            body.append([name, count, f"{count / len(duty.banks) / duty.cycles:.4f}",
                         f"{energy.get(state, 0.0):.2f}", mw(clock.get(state, 0.0))])
        macro, counted = counted_total(total, split, clock)
        data_pins = sum(watts for group, watts in split["pins"].items() if group != "A_CLK")
        body.append(["A_CLK by counts", "", "", "", mw(sum(clock.values()))])
        body.append(["other pins, as signed off", "", "", "", mw(data_pins)])
        body.append(["A_DOUT nets and leakage", "", "", "", mw(split["switching"] + split["leakage"])])
        body.append(["total by counts", "", "", "", mw(macro)])
        table(f"Macro clock edges by pin state, counted by the simulator over {duty.cycles} cycles of the window, "
              "all banks, with the Liberty's A_CLK energies (mW).",
              ["access", "count", "per bank-cycle", "pJ", "mW"], body, out)
        reads = counts.get((1, 0, 1), 0) + counts.get((1, 1, 1), 0)
        floor = reads * energy.get((1, 0, 1), 0.0) * 1e-12 / duty.seconds
        print(f"One read of every macro per tone alone is {floor * 1e3:.2f} mW.", file=out)
        print("", file=out)

        body = []
        for macro_name, writes, figures in write_pins(breakdown, duty):
            body.append([macro_name.split("/")[-1].split(".")[1], writes, 2 * writes,
                         f"{figures['A_WEN']:.0f}", f"{figures['A_DIN']:.0f}", f"{figures['A_BM']:.0f}"])
        table("Write pins of each macro over the window: toggles of A_WEN and of the busiest A_DIN and A_BM bit "
              "in the sign-off's activity, against two a write.",
              ["macro", "writes", "allowed", "A_WEN", "A_DIN bit", "A_BM bit"], body, out)

        body = [["sign-off total", mw(total)],
                ["macros, as signed off", mw(split["sign_off"])],
                ["macros, by counted accesses", mw(macro)],
                ["count-based total", mw(counted)]]
        table("Totals (mW).", ["figure", "mW"], body, out)

    # Registers by group
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    enabled = collections.defaultdict(bool)
    for name, row in rows.items():
        if name in design.cells and breakdown.classes[name] == "register":
            group = register_group(name)
            enabled[group] |= "$_DFFE_" in name or "$_" not in name
            registers[group][0] += 1
            registers[group][1] += row["total"]
            registers[group][2] += breakdown.activity.get(pin_key(name, "Q"), (0.0, 0.0))[0]
    duty_groups = duty.groups if duty else {}
    frequency = breakdown.frequency
    ranked = sorted(registers.items(), key=lambda item: -item[1][1])
    body = []
    for group, (count, watts, toggles) in ranked[:top]:
        load = duty_groups.get(group)
        if load:
            shown = f"{load[0]:.3f}" + (" gated" if load[2] == "gated" else "")
        elif not enabled[group]:
            shown = "1 (none)"
        else:
            shown = ""
        body.append([group, count, mw(watts), f"{toggles / count / frequency:.3f}", shown])
    rest = ranked[top:]
    if rest:
        body.append([f"{len(rest)} other groups", sum(item[1][0] for item in rest),
                     mw(sum(item[1][1] for item in rest)),
                     f"{sum(item[1][2] for item in rest) / sum(item[1][0] for item in rest) / frequency:.3f}", ""])
    body.append(["total", sum(item[1][0] for item in ranked), mw(sum(item[1][1] for item in ranked)), "", ""])
    table("Registers by group (mW); Q toggles per bit and clk cycle; load duty from the simulator.",
          ["register group", "flops", "mW", "Q toggles", "load duty"], body, out)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit, rail and macro access")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--macro-lib", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist with supply pins")
    parser.add_argument("--groups", help="TSV of name pattern and unit, ahead of the default units")
    parser.add_argument("--duty", help="output of respin/lp/enable_duty.sh")
    parser.add_argument("--report", help="sign-off report.json, to check the sums")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    breakdown = Breakdown(args.instances, args.activity, args.macro_lib, args.netlist, args.groups)
    duty = Duty(args.duty) if args.duty else None
    print_breakdown(breakdown, duty, args.report, args.top, sys.stdout)


if __name__ == "__main__":
    main()
