#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py - sign-off power by group, unit, rail and macro access
# ----------------------------------------------------------------------------

import argparse
import collections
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
PASS_CELL = re.compile(r"^sg13g2_(buf|inv)_")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
MACRO_CELL = re.compile(r"^RM_IHPSG13")
GENERATE_INDEX = re.compile(r"\b(g_\w+)\[\d+\]")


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


def read_duty(path):
    groups = {}
    banks = {}
    window = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("DUTY window"):
            numbers = re.findall(r"[\d.]+", line)
            window = (float(numbers[0]), float(numbers[1]), int(numbers[2]))
        elif fields[0] == "DUTY group":
            groups[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "DUTY bank":
            banks[int(fields[1])] = tuple(int(value) for value in fields[2:5])
    return window, groups, banks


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
        """Buffers, inverters and clock gates reached from the clock ports through their data input."""
        tree = {}
        for port in CLOCK_PORTS:
            nets = [port]
            while nets:
                net = nets.pop()
                for name, pin in self.loads.get(net, ()):
                    cell = self.cells[name]
                    passes = PASS_CELL.match(cell) and pin == "A" or CLOCK_GATE_CELL.match(cell) and pin == "CLK"
                    if passes and name not in tree:
                        tree[name] = port
                        nets.extend(self.outputs[name])
        return tree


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
    return local.startswith(("u_", "g_", "eco2_spare"))


def named_unit(name):
    switched = name.startswith(SWITCHED_PREFIX)
    local = name[len(SWITCHED_PREFIX):] if switched else name
    if local.startswith("eco2_spare"):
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
    out = sys.stdout

    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    entries, leakage_nw = read_macro_lib(args.macro_lib)
    design = Design(args.netlist)
    tree = design.clock_network()
    frequency = activity["clk"][0] / 2
    overrides = []
    if args.groups:
        for line in Path(args.groups).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pattern, unit = line.split("\t")[:2]
                overrides.append((re.compile(pattern), unit))

    # Every powered instance must be in the netlist
    missing = [name for name, row in rows.items() if name not in design.cells and row["total"] > 1e-9]
    if missing:
        sys.exit(f"error: {len(missing)} powered instances are not in the netlist, such as {missing[:3]}")
    classes = {name: instance_class(name, design.cells[name], tree) for name in design.cells}
    units = assign_units(design, classes, overrides)
    total = sum(row["total"] for row in rows.values())

    # Power by group
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        if name not in design.cells:
            key = ("combinational", "fill, tap and antenna cells")
        elif classes[name] == "clock":
            cell = design.cells[name]
            output = design.outputs[name][0] if design.outputs[name] else ""
            if CLOCK_GATE_CELL.match(cell):
                key = ("clock", "clock gate (u_clock_gate)")
            elif tree[name] == "txclk":
                key = ("clock", "txclk tree")
            elif design.rail.get(name) == "VDD_SW":
                key = ("clock", "clk tree, gated branch")
            else:
                key = ("clock", "clk tree, ungated")
        elif classes[name] == "register":
            key = ("register", "through bus flops (txclk)" if name.startswith("u_through_bus.")
                   else "flops on clk")
        elif classes[name] == "macro":
            key = ("macro", "SRAM macros")
        elif BUFFER_CELL.match(design.cells[name]):
            key = ("combinational", "buffers and delay cells (repair, trees, ports)")
        else:
            key = ("combinational", "logic gates")
        groups[key][0] += 1
        groups[key][1] += row["total"]
    order = ["clock", "register", "combinational", "macro"]
    body = []
    for kind in order:
        subtotal = sum(value[1] for key, value in groups.items() if key[0] == kind)
        count = sum(value[0] for key, value in groups.items() if key[0] == kind)
        body.append([kind, count, mw(subtotal), f"{100 * subtotal / total:.1f}"])
        for key in sorted((key for key in groups if key[0] == kind), key=lambda key: -groups[key][1]):
            body.append(["  " + key[1], groups[key][0], mw(groups[key][1]), f"{100 * groups[key][1] / total:.1f}"])
    body.append(["total", sum(value[0] for value in groups.values()), mw(total), "100.0"])
    table("Power by group (mW).", ["group", "cells", "mW", "%"], body, out)

    # Check against the report's own split
    if args.report:
        figures = json.load(open(args.report))["figures"]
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
        if name in design.cells and classes[name] != "clock":
            by_unit[units[name]][classes[name]] += row["total"]
    clock_total = sum(row["total"] for name, row in rows.items() if name in design.cells and classes[name] == "clock")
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
        rails[rail][classes[name]] += row["total"]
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

    # Macros by access, as the power engine computed it
    macros = sorted(name for name in design.cells if MACRO_CELL.match(design.cells[name]))
    pins, conditions = macro_power(macros, entries, activity)
    switching = sum(rows[name]["switching"] for name in macros)
    leakage = sum(rows[name]["leakage"] for name in macros)
    sign_off = sum(rows[name]["total"] for name in macros)
    body = [[f"A_CLK, {when}", mw(watts)] for when, watts in sorted(conditions.items(), key=lambda item: -item[1])]
    for group in sorted(pins, key=lambda group: -pins[group]):
        if group not in ("A_CLK", "A_DOUT"):
            body.append([group, mw(pins[group])])
    body.append(["A_DOUT nets (switching)", mw(switching)])
    body.append(["leakage", mw(leakage)])
    computed = sum(pins.values()) + switching + leakage
    body.append(["total", mw(computed)])
    body.append(["sign-off macro total", mw(sign_off)])
    table(f"Macro power of the {len(macros)} macros by pin and A_CLK condition, "
          "with the pins' duties taken as independent (mW).", ["pin or condition", "mW"], body, out)

    # Macros by counted accesses
    if args.duty:
        window, duty_groups, banks = read_duty(args.duty)
        seconds = (window[1] - window[0]) * 1e-9
        cycles = window[2]
        energy = {when: (rise + fall) / 2 * 2 for spec, when, rise, fall in entries if spec == "A_CLK"}
        read_pj = energy["A_MEN  & !A_WEN & A_REN"]
        write_pj = energy["A_MEN  & A_WEN  & !A_REN"]
        idle_pj = energy["!A_MEN  & A_WEN  & !A_REN"]
        fire = duty_groups.get("u_canceller/u_store.u_queue.write_fire", (0.0, 0.0))[0] * cycles
        reads = sum(value[0] for value in banks.values())
        writes = sum(value[1] for value in banks.values())
        both = sum(value[2] for value in banks.values())
        idle_written = len(banks) * fire - writes
        body = [
            ["reads (MEN, REN)", reads, f"{reads / len(banks) / cycles:.4f}", f"{read_pj:.2f}",
             mw(reads * read_pj * 1e-12 / seconds)],
            ["writes (MEN, WEN)", writes, f"{writes / len(banks) / cycles:.4f}", f"{write_pj:.2f}",
             mw(writes * write_pj * 1e-12 / seconds)],
            ["read and write in one cycle", both, f"{both / len(banks) / cycles:.4f}", "", ""],
            ["idle with WEN high", round(idle_written), f"{idle_written / len(banks) / cycles:.4f}",
             f"{idle_pj:.2f}", mw(idle_written * idle_pj * 1e-12 / seconds)],
        ]
        clock_counted = (reads * read_pj + writes * write_pj + idle_written * idle_pj) * 1e-12 / seconds
        data_pins = sum(watts for group, watts in pins.items() if group != "A_CLK")
        body.append(["A_CLK by counts", "", "", "", mw(clock_counted)])
        body.append(["other pins, as signed off", "", "", "", mw(data_pins)])
        body.append(["A_DOUT nets and leakage", "", "", "", mw(switching + leakage)])
        body.append(["total by counts", "", "", "", mw(clock_counted + data_pins + switching + leakage)])
        table(f"Macro accesses counted by the simulator over {cycles} cycles of the window, all banks, "
              "with the typical energies (mW).",
              ["access", "count", "per bank-cycle", "pJ", "mW"], body, out)
        floor = len(banks) * (reads / len(banks)) * read_pj * 1e-12 / seconds
        print(f"One read of every macro per tone alone is {floor * 1e3:.2f} mW.", file=out)
        print("", file=out)

    # Registers by group
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    enabled = collections.defaultdict(bool)
    for name, row in rows.items():
        if name in design.cells and classes[name] == "register":
            group = register_group(name)
            enabled[group] |= "$_DFFE_" in name or "$_" not in name
            registers[group][0] += 1
            registers[group][1] += row["total"]
            registers[group][2] += activity.get(pin_key(name, "Q"), (0.0, 0.0))[0]
    duty_groups = read_duty(args.duty)[1] if args.duty else {}
    ranked = sorted(registers.items(), key=lambda item: -item[1][1])
    body = []
    for group, (count, watts, toggles) in ranked[:args.top]:
        load = duty_groups.get(group)
        if load:
            shown = f"{load[0]:.3f}"
        elif not enabled[group]:
            shown = "1 (none)"
        else:
            shown = ""
        body.append([group, count, mw(watts), f"{toggles / count / frequency:.3f}", shown])
    rest = ranked[args.top:]
    if rest:
        body.append([f"{len(rest)} other groups", sum(item[1][0] for item in rest),
                     mw(sum(item[1][1] for item in rest)),
                     f"{sum(item[1][2] for item in rest) / sum(item[1][0] for item in rest) / frequency:.3f}", ""])
    body.append(["total", sum(item[1][0] for item in ranked), mw(sum(item[1][1] for item in ranked)), "", ""])
    table("Registers by group (mW); Q toggles per bit and clk cycle; load duty from the simulator.",
          ["register group", "flops", "mW", "Q toggles", "load duty"], body, out)


if __name__ == "__main__":
    main()
