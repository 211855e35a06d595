#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py - scan shift through every chain of the stitched netlist
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

import netlist
import simcheck
from floorplan_check import read_plan

NAME = "check-scan"
CHAINS = 24
TOP = "sesia_vec"
EXTRA_SHIFTS = 64

# Chain clocks of the interface specification (section 9)
EXPECTED_CLOCK = {**{n: "gated clk" for n in range(18)}, **{n: "clk" for n in range(18, 22)},
                  22: "txclk", 23: "txclk"}

# Spare flops of the canceller are named under its hierarchy
SWITCHED_PREFIX = "u_canceller/"

# Bad input: one link of this chain is cut in the middle
BAD_CHAIN = 7


class Tracer:

    def __init__(self, design, outputs, group_gates=None):
        self.group_gates = group_gates
        self.module = design.top(TOP)
        self.drivers, self.loads = design.loads_and_drivers(self.module, outputs)
        self.assigned = {}
        for target, source in self.module.assigns:
            self.assigned.setdefault(source, []).append(target)

    @staticmethod
    def is_scan_flop(instance):
        return instance.cell.startswith("sg13g2_sdf")

    def fanout(self, net):
        """Scan inputs, clamp inputs and port assignments reached from a net through buffers."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current.startswith("scan_out["):
                found.append(("port", current))
            for instance, pin in self.loads.get(current, []):
                if netlist.is_buffer(instance):
                    pending.append(instance.pins["X"][0])
                elif pin == "SCD" and self.is_scan_flop(instance):
                    found.append(("flop", instance))
                elif instance.name.startswith(("u_iso_scan_out", "u_scan_gate")) and pin == "A":
                    # The canceller's clamp and every chain's output gate pass the chain on
                    pending.append(instance.pins["X"][0])
            for target in self.assigned.get(current, []):
                found.append(("port", target))
        return found

    def clock_root(self, net):
        """The clock source of a net: a clock port or the canceller's clock gate."""
        for _ in range(64):
            if net in ("clk", "txclk"):
                return net
            sources = self.drivers.get(net, [])
            if len(sources) != 1:
                return f"undriven {net}" if not sources else f"several drivers on {net}"
            instance, _ = sources[0]
            if self.group_gates and instance.cell.startswith("sg13g2_slgcp") and \
                    re.search(self.group_gates, instance.name):
                net = instance.pins["CLK"][0]
                continue
            if instance.cell.startswith("sg13g2_slgcp"):
                return "gated " + self.clock_root(instance.pins["CLK"][0])
            if not netlist.is_buffer(instance) and not instance.cell.startswith("sg13g2_inv"):
                return f"{instance.cell} {instance.name}"
            net = instance.pins["A"][0]
        return "too deep"

    def source(self, net):
        """The port or first cell that drives a net through buffers."""
        for _ in range(64):
            sources = self.drivers.get(net, [])
            if not sources:
                return net
            if len(sources) != 1:
                return f"several drivers on {net}"
            instance, _ = sources[0]
            if not netlist.is_buffer(instance):
                return f"{instance.cell} {instance.name}"
            net = instance.pins["A"][0]
        return "too deep"

    def chain(self, n):
        """Flops of chain n in shift order, and a fault, if any."""
        flops = []
        seen = set()
        net = f"scan_in[{n}]"
        while True:
            reached = self.fanout(net)
            flops_here = [instance for kind, instance in reached if kind == "flop"]
            ends = [item for kind, item in reached if kind in ("clamp", "port")]
            if len(flops_here) > 1:
                return flops, f"net {net} feeds {len(flops_here)} scan inputs"
            if flops_here:
                flop = flops_here[0]
                if flop.name in seen:
                    return flops, f"loop at {flop.name}"
                seen.add(flop.name)
                flops.append(flop)
                net = flop.pins["Q"][0]
                continue
            for item in ends:
                if item == f"scan_out[{n}]":
                    return flops, None
            return flops, f"chain stops after {len(flops)} flops at net {net}"


def cut_link(design, flops, work):
    """Netlist copy with the scan input of the middle flop of the bad chain left open."""
    victim = flops[len(flops) // 2]
    text = design.with_pins({(victim.name, "SCD"): ""})
    path = work / "bad" / "place_cut.v"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    simcheck.write_patch(design.path, path, work / "bad" / "place_cut.patch")
    return path, victim.name, len(flops) // 2


def main():
    parser = simcheck.arguments("Scan shift through every chain of the stitched netlist.")
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist")
    parser.add_argument("--spares", help="pattern of spare flops, which belong to no chain")
    parser.add_argument("--used", metavar="PLAN", help="rewire table of a fix, whose spare flops stay out of the chains")
    parser.add_argument("--unchained", action="append", default=[], metavar="NAME=REASON",
                        help="register kept out of every chain on purpose, with the reason")
    parser.add_argument("--group-gates", metavar="REGEX",
                        help="clock gates of register groups, which scan_en opens, traced through to the branch above")
    options = parser.parse_args()
    work = options.work
    work.mkdir(parents=True, exist_ok=True)
    if not options.netlist.exists():
        simcheck.fail_early(NAME, f"{options.netlist} does not exist (the placed netlist is written by the layout "
                                  f"flow, and the synthesized netlist has no chains)")

    plan = []
    if options.used:
        if not options.spares:
            simcheck.fail_early(NAME, "a plan of used spares needs the pattern of the spare cells")
        try:
            plan = read_plan(options.used)
        except (OSError, ValueError) as error:
            simcheck.fail_early(NAME, str(error))

    exceptions = {}
    for item in options.unchained:
        name, _, reason = item.partition("=")
        if not name or not reason.strip():
            simcheck.fail_early(NAME, f"--unchained {item} needs a name and a reason")
        exceptions[name] = reason.strip()

    outputs = netlist.cell_outputs(options.cell_models + options.sram_models)
    design = netlist.Netlist(options.netlist)
    simulated = options.netlist
    details = []
    if options.bad:
        flops, fault = Tracer(design, outputs, options.group_gates).chain(BAD_CHAIN)
        if fault or len(flops) < 3:
            simcheck.fail_early(NAME, f"chain {BAD_CHAIN} cannot be cut: {fault}")
        simulated, victim, position = cut_link(design, flops, work)
        details.append(f"bad input: {simulated}, SCD of {victim} (flop {position} of chain {BAD_CHAIN}) left open")
        design = netlist.Netlist(simulated)

    tracer = Tracer(design, outputs, options.group_gates)

    # Group clock gates: scan_en must open each one in shift
    gate_faults = []
    if options.group_gates:
        gates = [instance for instance in tracer.module.instances
                 if instance.cell.startswith("sg13g2_slgcp") and re.search(options.group_gates, instance.name)]
        for gate in gates:
            enable = tracer.source(gate.pins["SCE"][0]) if "SCE" in gate.pins else "no SCE pin"
            if enable != "scan_en":
                gate_faults.append(f"{gate.name} from {enable}")
        details.append(f"group clock gates: {len(gates)}, test enable driven from scan_en on "
                       f"{len(gates) - len(gate_faults)}")
        if not gates:
            gate_faults.append(f"no clock gate matches {options.group_gates}")
            details.append(gate_faults[0])
        elif gate_faults:
            details.append(f"{len(gate_faults)} group clock gates with SCE not driven from scan_en, "
                           f"such as {gate_faults[0]}")

    lengths = {}
    faults = {}
    clocks = {}
    chained = set()
    for n in range(CHAINS):
        flops, fault = tracer.chain(n)
        lengths[n] = len(flops)
        chained.update(flop.name for flop in flops)
        if fault:
            faults[n] = fault
        roots = sorted({tracer.clock_root(flop.pins["CLK"][0]) for flop in flops})
        clocks[n] = roots[0] if len(roots) == 1 else " and ".join(roots)
        if clocks[n] != EXPECTED_CLOCK[n]:
            faults.setdefault(n, f"clock {clocks[n]}, expected {EXPECTED_CLOCK[n]}")

    shifts = max(lengths.values()) + EXTRA_SHIFTS
    files = simcheck.write_file_list(options, work / "files.f", [simulated, simcheck.ROOT / "tests" / "scan_tb.sv"])
    log = work / ("bad.log" if options.bad else "run.log")
    status, seconds, text = simcheck.simulate(options, files, "scan_tb", log, plusargs=[f"+shifts={shifts}"])

    delays = {}
    unknown = {}
    for line in simcheck.bench_lines(text, "SCAN CHAIN "):
        words = line.split()
        chain = int(words[2])
        delays[chain] = int(words[6]) if words[6] != "none" else None
        unknown[chain] = int(words[words.index("unknown") + 1])

    passed = status == 0 and "SCAN RESULT PASS" in text and not gate_faults
    details.append(f"{'chain':>5} {'clock':<10} {'traced':>6} {'shifted':>7} {'unknown':>7}  result")
    total = 0
    for n in range(CHAINS):
        delay = delays.get(n)
        good = n not in faults and delay == lengths[n] and unknown.get(n) == lengths[n] - 1
        passed = passed and good
        total += lengths[n]
        note = "ok" if good else faults.get(n, "shift count differs from the traced length")
        shifted = "none" if delay is None else str(delay)
        details.append(f"{n:>5} {clocks[n]:<10} {lengths[n]:>6} {shifted:>7} {str(unknown.get(n)):>7}  {note}")
    registers = [instance.name for instance in tracer.module.instances
                 if instance.cell.startswith(("sg13g2_sdf", "sg13g2_df"))]
    spares = [name for name in registers if options.spares and re.search(options.spares, name)]

    # Stated exceptions: registers of the netlist in no chain, with their scan
    # enable and scan input on tie-low cells, reported with their reason
    instances = {instance.name: instance for instance in tracer.module.instances}
    for name, reason in exceptions.items():
        good = name in registers and name not in chained and name not in spares
        tied = []
        if good:
            tied = [pin for pin in ("SCE", "SCD") if pin in instances[name].pins and
                    [driver.cell for driver, _ in tracer.drivers.get(instances[name].pins[pin][0], [])] == ["sg13g2_tielo"]]
        passed = passed and good and len(tied) == 2
        note = ("FAIL: not a register outside the chains" if not good else
                "scan enable and scan input tied low" if len(tied) == 2 else
                "FAIL: scan enable and scan input not both tied low")
        details.append(f"outside every chain by exception: {name}, {reason} ({note})")
    chainable = len(registers) - len(spares) - len([name for name in exceptions if name in registers
                                                    and name not in spares])
    if total != chainable:
        passed = False
    details.append(f"{total} of {chainable} flip-flops in {CHAINS} chains, {shifts} shifts on each clock")
    in_chains = sorted(chained & set(spares))
    if in_chains:
        passed = False
        details.append(f"{len(in_chains)} spare flops in a chain, such as {in_chains[0]}")

    # A spare flop that the plan uses is a register of the design on its
    # domain's clock that scan does not test, so it keeps its scan enable and
    # scan input on ties
    used = sorted({line["instance"] for line in plan} & set(spares))
    if options.spares and not plan:
        details.append(f"{len(spares)} spare flops outside the chains")
    elif options.spares:
        details.append(f"{len(spares) - len(used)} unused spare flops outside the chains")
        for name in used:
            flop = instances[name]
            ties = {pin: [driver.cell for driver, _ in tracer.drivers.get(flop.pins[pin][0], [])]
                    for pin in ("SCE", "SCD") if pin in flop.pins}
            tied = sorted(pin for pin, cells in ties.items() if cells == ["sg13g2_tielo"])
            clock = tracer.clock_root(flop.pins["CLK"][0]) if "CLK" in flop.pins else "none"
            good = tied == ["SCD", "SCE"] and name not in chained and \
                clock == ("gated clk" if name.startswith(SWITCHED_PREFIX) else "clk")
            passed = passed and good
            details.append(f"used spare flop {name} outside the chains, not tested by scan: clock {clock}, "
                           + ("scan enable and scan input tied low" if tied == ["SCD", "SCE"] else
                              f"scan pins tied low: {', '.join(tied) or 'none'}")
                           + ("" if good else " (FAIL)"))
        missing = sorted({line["instance"] for line in plan} - set(instances))
        if not used:
            details.append("the plan uses no spare flop")
        for name in missing:
            passed = False
            details.append(f"plan: {name} is not in the netlist (FAIL)")
    return simcheck.verdict(NAME, passed, f"({seconds:.1f} s simulation, exit {status}, log {log})", details)


if __name__ == "__main__":
    sys.exit(main())
