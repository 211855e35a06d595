#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_iso_scan.py - isolation clamps in scan mode and at its exit
# ----------------------------------------------------------------------------

import sys
from collections import Counter
from pathlib import Path

import netlist
import simcheck
from check_iso import EXPECTED_CLAMPS, PROBE, driver_kind, root_net
from check_scan import CHAINS, EXPECTED_CLOCK, TOP, Tracer

NAME = "check-iso-scan"
EXTRA_SHIFTS = 64
FUNCTION_CYCLES = 32
STOPPED_CYCLES = 8
RESET_CYCLES = 4

CANCELLER_CHAINS = [n for n in range(CHAINS) if EXPECTED_CLOCK[n] == "gated clk"]
BAND_CHAINS = [n for n in range(CHAINS) if EXPECTED_CLOCK[n] != "gated clk"]

# Flops that the shift before a scan exit without capture must leave with
# isolation off and the band out of reset
ISOLATION_FLOP = "u_power_ctrl.pc_iso_q$"
RESET_FLOPS = "u_rst_sync.sync_q["

# Pin levels of the function mode that these flops are loaded for, and of
# the capture cycles, in which the isolation register must take isolation on
OPEN_PINS = {"pc_iso_en": 0, "rst_n": 1}
CLOSED_PINS = {"pc_iso_en": 1, "rst_n": 1}

# Band phases that must see every clamp at 0 and no unknown block output
CASE_A_PHASES = ["load", "capture", "unload"]

# Scan exits without capture and pulses on pc_iso_en, with the review entry
# of each. Releases 1.1 and 1.2 fail them and run with --listed-miss.
NEW_CASES = {"D": "DR-33", "E": "DR-33", "F": "DR-34"}
CASE_D_PHASES = ["fall_stop", "fall_run"]
CASE_E_PHASES = ["reset_stop", "reset_held", "released"]


def describe(drivers, net):
    """The source of a net behind its buffers, in words."""
    net, _ = root_net(drivers, net)
    sources = drivers.get(net, [])
    if not sources:
        return net
    instance, pin = sources[0]
    if instance.cell.startswith("sg13g2_sdf"):
        return f"{pin} of {instance.name}"
    return f"{net} ({instance.cell} {instance.name})"


def held_value(drivers, net, pinned, levels=OPEN_PINS):
    """The level a flop's D takes in function mode at these pin levels, or None if it is not a plain path."""
    inverted = 0
    for _ in range(64):
        if net in levels:
            return levels[net] ^ inverted
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None
        instance, pin = sources[0]
        if netlist.is_buffer(instance):
            net = instance.pins["A"][0]
        elif instance.cell.startswith("sg13g2_inv"):
            inverted ^= 1
            net = instance.pins["A"][0]
        elif instance.cell.startswith("sg13g2_tie"):
            return (1 if pin == "L_HI" else 0) ^ inverted
        elif instance.name in pinned and pinned[instance.name] is not None:
            return pinned[instance.name] ^ inverted
        else:
            return None
    return None


def is_flop(instance):
    return instance.cell.startswith(("sg13g2_sdf", "sg13g2_df"))


def fan_in(drivers, outputs, net):
    """Gates of a net's combinational fan-in with their depth, the flops that end it, and its undriven nets."""
    gates, flops, ends = [], [], []
    seen = set()
    level = [net]
    depth = 0
    while level:
        following = []
        for current in level:
            if current in seen:
                continue
            seen.add(current)
            sources = drivers.get(current, [])
            if not sources:
                ends.append(current)
            for instance, _ in sources:
                if is_flop(instance):
                    flops.append(instance)
                    continue
                gates.append((depth, instance))
                following += [source for pin, (source, _) in instance.pins.items()
                              if pin not in outputs.get(instance.cell, ())]
        level = following
        depth += 1
    return gates, flops, ends


def port_source(drivers, net):
    """The input port behind buffers and inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(64):
        sources = drivers.get(net, [])
        if not sources:
            return net, inverted
        instance, _ = sources[0]
        if len(sources) != 1 or not (netlist.is_buffer(instance) or instance.cell.startswith("sg13g2_inv")):
            return None, inverted
        inverted ^= instance.cell.startswith("sg13g2_inv")
        net = instance.pins["A"][0]
    return None, inverted


def scan_select(drivers, outputs, enable_net):
    """The gate nearest the enable that takes scan_mode, and its pin."""
    gates, _, _ = fan_in(drivers, outputs, enable_net)
    found = [(depth, gate, pin) for depth, gate in gates for pin, (net, _) in gate.pins.items()
             if pin not in outputs.get(gate.cell, ()) and root_net(drivers, net)[0] == "scan_mode"]
    if not found:
        return None, None, "no gate in the enable's fan-in takes scan_mode"
    nearest = [item for item in found if item[0] == found[0][0]]
    if len(nearest) != 1:
        return None, None, "several gates take scan_mode at " + ", ".join(
            f"{pin} of {gate.name}" for _, gate, pin in nearest)
    return nearest[0][1], nearest[0][2], None


def hold_inputs(drivers, outputs, enable_cell, chained):
    """Inputs of the enable's driver whose fan-in reaches a flop that is in no scan chain."""
    holds = []
    for pin, (net, _) in sorted(enable_cell.pins.items()):
        if pin in outputs.get(enable_cell.cell, ()):
            continue
        _, flops, _ = fan_in(drivers, outputs, net)
        outside = [flop for flop in flops if flop.name not in chained]
        if outside:
            holds.append((pin, outside))
    return holds


def describe_hold(tracer, enable_cell, pin, flops, isolation):
    """A hold input and its flop, in words."""
    if len(flops) != 1:
        return f"hold: {pin} of {enable_cell.name} from {len(flops)} flops outside the chains " + ", ".join(
            flop.name for flop in flops)
    flop = flops[0]
    port, inverted = port_source(tracer.drivers, flop.pins["D"][0])
    data = describe(tracer.drivers, flop.pins["D"][0]) if port is None else ("~" if inverted else "") + port
    reset = root_net(tracer.drivers, flop.pins["RESET_B"][0])[0] if "RESET_B" in flop.pins else "none"
    same = "RESET_B" in isolation.pins and reset == root_net(tracer.drivers, isolation.pins["RESET_B"][0])[0]
    return (f"hold: {pin} of {enable_cell.name} from Q of {flop.name} {flop.cell}, in no scan chain, D from {data}, "
            f"clock {tracer.clock_root(flop.pins['CLK'][0])}, reset {reset}"
            + (f" as {isolation.name}" if same else f", not that of {isolation.name}"))


def letters(items, span=False):
    """Case letters in words, as a range if span is set and they follow on."""
    items = sorted(items)
    word = "case" if len(items) == 1 else "cases"
    if span and len(items) > 2 and ord(items[-1]) - ord(items[0]) == len(items) - 1:
        return f"{word} {items[0]} to {items[-1]}"
    if len(items) == 1:
        return f"{word} {items[0]}"
    return f"{word} {', '.join(items[:-1])} and {items[-1]}"


def pinned_flops(tracer, chains):
    """Chain, position and level of each flop to pin, in an order in which D sources come first."""
    places = {flop.name: (n, position) for n, flops in chains.items() for position, flop in enumerate(flops)}
    flops = sorted((instance for instance in tracer.module.instances if tracer.is_scan_flop(instance)
                    and instance.name.startswith((ISOLATION_FLOP, RESET_FLOPS))), key=lambda item: item.name)
    names = [flop.name for flop in flops]
    if not any(name.startswith(ISOLATION_FLOP) for name in names) or not any(
            name.startswith(RESET_FLOPS) for name in names):
        return None, f"flops {ISOLATION_FLOP}* and {RESET_FLOPS}* not found (found {names})"
    values = {name: None for name in names}
    for _ in names:
        for flop in flops:
            if values[flop.name] is None:
                values[flop.name] = held_value(tracer.drivers, flop.pins["D"][0], values)
    missing = [name for name, value in values.items() if value is None or name not in places]
    if missing:
        return None, f"no level or chain place for {missing}"
    return [(flop, *places[flop.name], values[flop.name]) for flop in flops], None


def watch_include(path, clamps, pins, enable_net, probed):
    """The bench's clamp list, probe force, pinned flops and isolation enable."""
    lines = []
    if probed:
        lines += [f"  initial force dut.{PROBE} = 1'bx;", ""]
    for clamp in clamps:
        output = f"dut.{netlist.escape(clamp.name)}.X"
        lines.append(f"  always @({output}) if (clamp_armed) clamp_seen(\"{clamp.name}\", {output});")
    enable = f"dut.{netlist.escape(enable_net)}"
    lines += ["", f"  always @({enable}) enable_seen({enable});"]
    lines += ["", "  task automatic open_clamps(output int count, output string first);",
              "    count = 0;", "    first = \"\";"]
    for clamp in clamps:
        lines += [f"    if (dut.{netlist.escape(clamp.name)}.X !== 1'b0) begin",
                  "      count++;",
                  f"      if (first == \"\") first = \"{clamp.name}\";",
                  "    end"]
    lines += ["  endtask", "", "  task automatic unknown_inputs(output int count);", "    count = 0;"]
    for clamp in clamps:
        lines.append(f"    if ($isunknown(dut.{netlist.escape(clamp.name)}.A)) count++;")
    lines += ["  endtask", "", "  task automatic pin_flops();"]
    for flop, chain, position, value in pins:
        lines.append(f"    pattern[{chain}][shifts - 1 - {position}] = 1'b{value};")
    lines += ["  endtask", "", "  task automatic check_pins();"]
    for flop, chain, position, value in pins:
        lines.append(f"    pin_report(\"{flop.name}\", 1'b{value}, dut.{netlist.escape(flop.name)}.Q);")
    isolation = next(flop for flop, _, _, _ in pins if flop.name.startswith(ISOLATION_FLOP))
    lines += ["  endtask", "", "  function automatic logic isolation_flop();",
              f"    return dut.{netlist.escape(isolation.name)}.Q;", "  endfunction", "",
              "  function automatic logic iso_enable();",
              f"    return dut.{netlist.escape(enable_net)};", "  endfunction"]
    path.write_text("\n".join(lines) + "\n")


def read_log(text):
    """Figures of a bench log: phases, unknown outputs, delays, pinned flops, captures, falls and pulses."""
    log = {"phases": {}, "unknown": {}, "delays": {}, "pins": [], "captured": {}, "falls": {}, "pulses": {},
           "inputs": simcheck.figures(text, "ISO INPUTS ")}
    for line in simcheck.bench_lines(text, "ISO "):
        words = line.split()
        kind = words[1]
        if kind == "PHASE":
            log["phases"][words[2]] = {key: int(value) for key, value in zip(words[3::2], words[4::2])}
        elif kind == "UNKNOWN":
            log["unknown"][words[2]] = ", ".join(f"{name} {count}" for name, count in zip(words[3::2], words[4::2]))
        elif kind == "CHAIN":
            log["delays"].setdefault(words[2], {})[int(words[3])] = None if words[5] == "none" else int(words[5])
        elif kind == "PINNED":
            log["pins"].append((words[2], words[3], words[5], words[7]))
        elif kind == "CAPTURED":
            log["captured"][words[2]] = (words[4], words[6])
        elif kind == "FALL":
            log["falls"][words[2]] = dict(zip(words[3::2], words[4::2]))
        elif kind == "PULSE":
            log["pulses"].setdefault(words[2], []).append({key: int(value) for key, value in
                                                           zip(words[3::2], words[4::2])})
    return log


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def phase_line(case, name, phases, unknown, enable=None):
    counts = phases.get(name)
    if counts is None:
        return f"case {case}  {name:<10} not reported"
    opened = ""
    if enable:
        opened = f", {enable} open {counts['open_ps'] / 1000:.1f} ns in {plural(counts['open_pulses'], 'pulse')}"
    return (f"case {case}  {name:<10} {counts['samples']:>4} samples, clamps not at 0 {counts['clamp_open']}, "
            f"clamp changes {counts['clamp_changes']}, unknown outputs {counts['output_unknown']}{opened}"
            + (f" ({unknown[name].strip()})" if unknown.get(name) else ""))


def phase_clean(phases, name):
    counts = phases.get(name)
    return (counts is not None and counts["samples"] > 0 and counts["clamp_open"] == 0
            and counts["clamp_changes"] == 0 and counts["output_unknown"] == 0)


def phase_closed(phases, name, least):
    """Clean, with the enable still throughout and at least this many samples."""
    return (phase_clean(phases, name) and phases[name]["samples"] >= least
            and phases[name]["enable_changes"] == 0 and phases[name]["open_pulses"] == 0)


def chains_exact(delays, phase, chains, lengths):
    shifted = delays.get(phase, {})
    return all(shifted.get(n) == lengths[n] for n in chains), " ".join(str(shifted.get(n)) for n in chains)


def main():
    parser = simcheck.arguments("Isolation clamps of a netlist in scan shift, capture and scan exit.")
    parser.add_argument("--netlist", type=Path, required=True, help="placed, routed or final netlist")
    parser.add_argument("--clamps", type=int, default=EXPECTED_CLAMPS, help="number of clamps expected")
    parser.add_argument("--bad-hold", action="store_true",
                        help="run with the hold input of the enable's driver tied high")
    parser.add_argument("--listed-miss", default="",
                        help="comma-separated letters of the cases that this release is known to fail")
    options = parser.parse_args()
    work = options.work
    work.mkdir(parents=True, exist_ok=True)
    if not options.netlist.exists():
        simcheck.fail_early(NAME, f"{options.netlist} does not exist")
    if options.bad and options.bad_hold:
        simcheck.fail_early(NAME, "--bad and --bad-hold plant different faults, give one")
    listed = sorted({letter.strip().upper() for letter in options.listed_miss.split(",") if letter.strip()})
    unknown_letters = [letter for letter in listed if letter not in NEW_CASES]
    if unknown_letters:
        simcheck.fail_early(NAME, f"--listed-miss takes {', '.join(NEW_CASES)}, not {', '.join(unknown_letters)}")

    # Clamps and their isolation enable
    outputs = netlist.cell_outputs(options.cell_models + options.sram_models)
    design = netlist.Netlist(options.netlist)
    tracer = Tracer(design, outputs)
    drivers = tracer.drivers
    clamps = [instance for instance in tracer.module.instances if instance.name.startswith("u_iso")]
    kinds = Counter(driver_kind(drivers, clamp.pins["A"][0]) for clamp in clamps)
    roots = Counter(root_net(drivers, clamp.pins["B"][0])[0] for clamp in clamps)
    faults = []
    if len(clamps) != options.clamps:
        faults.append(f"{len(clamps)} clamps, expected {options.clamps}")
    if any(kind.startswith(("band", "undriven", "several")) for kind in kinds):
        faults.append("a clamp input comes from outside the canceller")
    if len(roots) != 1:
        simcheck.fail_early(NAME, f"the clamps' isolation pins come from {len(roots)} nets")
    enable_net = next(iter(roots))
    enable_drivers = drivers.get(enable_net, [])
    if len(enable_drivers) != 1:
        simcheck.fail_early(NAME, f"{enable_net} has {len(enable_drivers)} drivers")
    enable_cell = enable_drivers[0][0]
    inputs = {pin: describe(drivers, net) for pin, (net, _) in enable_cell.pins.items()
              if pin not in outputs.get(enable_cell.cell, ())}
    details = [f"{len(clamps)} clamps on {enable_net}, driven by {enable_cell.name} {enable_cell.cell} ("
               + ", ".join(f"{pin} from {source}" for pin, source in sorted(inputs.items())) + ")"]

    # Chains, their traced lengths and the flops pinned before a scan exit
    chains = {}
    lengths = {}
    for n in range(CHAINS):
        flops, fault = tracer.chain(n)
        chains[n] = flops
        lengths[n] = len(flops)
        if fault:
            faults.append(f"chain {n}: {fault}")
    pins, fault = pinned_flops(tracer, chains)
    if fault:
        simcheck.fail_early(NAME, fault)
    isolation = next(flop for flop, _, _, _ in pins if flop.name.startswith(ISOLATION_FLOP))
    closed = held_value(drivers, isolation.pins["D"][0], {}, CLOSED_PINS)
    if closed is None:
        simcheck.fail_early(NAME, f"no isolation-on level for {isolation.name}")
    details.append("traced chain lengths: " + " ".join(f"{n}:{lengths[n]}" for n in range(CHAINS)))
    details.append("pinned for the exit without capture: " + ", ".join(
        f"{flop.name} = {value} (chain {chain} flop {position})" for flop, chain, position, value in pins))

    # Where scan_mode selects, and the hold, if any, behind the enable
    select_gate, select_pin, select_fault = scan_select(drivers, outputs, enable_net)
    details.append(f"scan_mode selects at {select_pin} of {select_gate.name} {select_gate.cell}"
                   if select_gate else f"scan_mode select: {select_fault}")
    chained = {flop.name for flops in chains.values() for flop in flops}
    holds = hold_inputs(drivers, outputs, enable_cell, chained)
    if holds:
        details += [describe_hold(tracer, enable_cell, pin, flops, isolation) for pin, flops in holds]
    else:
        details.append(f"hold: none, no input of {enable_cell.name} reaches a flop outside the scan chains")

    # Bad inputs: the scan_mode input of the select tied low, so that the
    # enable follows the register while it shifts, or the hold input tied
    # high, so that the enable is the select's output alone
    changes = {}
    if options.bad:
        if select_gate is None:
            simcheck.fail_early(NAME, select_fault)
        changes[(select_gate.name, select_pin)] = "1'b0"
        details.append(f"bad input: {select_pin} of {select_gate.name} (scan_mode) tied to 0")
    if options.bad_hold:
        if not holds:
            simcheck.fail_early(NAME, f"--bad-hold: no input of {enable_cell.name} {enable_cell.cell} reaches a flop "
                                      f"outside the scan chains, so {enable_net} has no hold to tie")
        if len(holds) > 1:
            simcheck.fail_early(NAME, f"--bad-hold: {enable_cell.name} has several hold inputs "
                                      f"({', '.join(pin for pin, _ in holds)})")
        changes[(enable_cell.name, holds[0][0])] = "1'b1"
        details.append(f"bad input: {holds[0][0]} of {enable_cell.name} (hold from {holds[0][1][0].name}) tied to 1")
    label = "bad" if options.bad else "bad_hold" if options.bad_hold else "good"
    folder = work / label
    folder.mkdir(parents=True, exist_ok=True)
    powered_netlist = options.netlist
    if changes:
        powered_netlist = folder / "netlist_fault.v"
        powered_netlist.write_text(design.with_pins(changes))
        simcheck.write_patch(options.netlist, powered_netlist,
                             folder / ("scan_term_tied.patch" if options.bad else "hold_tied.patch"))
    probes = dict(changes)
    probes.update({(clamp.name, "A"): PROBE for clamp in clamps})
    probed_netlist = folder / "netlist_probed.v"
    probed_netlist.write_text(design.with_declaration(design.with_pins(probes), TOP, f"  wire {PROBE};"))

    # Canceller off (cases A, C to F), then powered (case B)
    band_fill = max(lengths[n] for n in BAND_CHAINS)
    canceller_fill = max(lengths[n] for n in CANCELLER_CHAINS)
    runs = [("isolated", probed_netlist, True,
             [f"+shifts={band_fill + EXTRA_SHIFTS}", f"+fill={band_fill}", f"+function_cycles={FUNCTION_CYCLES}",
              f"+stopped_cycles={STOPPED_CYCLES}", f"+reset_cycles={RESET_CYCLES}"]),
            ("powered", powered_netlist, False, [f"+shifts={canceller_fill + EXTRA_SHIFTS}", "+powered"])]
    results = {}
    for name, source, probed, plusargs in runs:
        watch = folder / f"watch_{name}.svh"
        watch_include(watch, clamps, pins, enable_net, probed)
        files = simcheck.write_file_list(options, folder / f"files_{name}.f",
                                         [source, simcheck.ROOT / "tests" / "iso_scan_tb.sv"])
        log = work / f"{'run' if label == 'good' else label}_{name}.log"
        status, seconds, text = simcheck.simulate(options, files, "iso_scan_tb", log,
                                                  defines=[f'ISO_SCAN_WATCH="{watch}"'], plusargs=plusargs)
        results[name] = (status, seconds, text, log)

    # Case A
    status, seconds, text, log = results["isolated"]
    finished = status == 0 and "ISO END" in text
    isolated = read_log(text)
    phases, unknown = isolated["phases"], isolated["unknown"]
    captured = isolated["captured"]
    open_level = next(value for flop, _, _, value in pins if flop is isolation)

    def capture_line(case, phase):
        before, after = captured.get(phase, ("?", "?"))
        return (f"case {case}  {'register':<10} {isolation.name} {before} before the capture, {after} after "
                f"(isolation off {open_level}, on {closed})")

    def capture_seen(phase):
        return captured.get(phase) == (str(open_level), str(closed))

    unknown_inputs = isolated["inputs"].get("unknown")
    details.append(f"case A  clamp inputs unknown at the start: {unknown_inputs} of {len(clamps)}")
    details += [phase_line("A", phase, phases, unknown) for phase in CASE_A_PHASES]
    details.append(capture_line("A", "capture"))
    exact_load, shifted_load = chains_exact(isolated["delays"], "load", BAND_CHAINS, lengths)
    exact_unload, shifted_unload = chains_exact(isolated["delays"], "unload", BAND_CHAINS, lengths)
    details.append(f"case A  band chains {BAND_CHAINS[0]} to {BAND_CHAINS[-1]}: traced "
                   + " ".join(str(lengths[n]) for n in BAND_CHAINS)
                   + f", shifted {shifted_load} (load), {shifted_unload} (after the capture)")
    cases = {}
    cases["A"] = (finished and unknown_inputs == len(clamps) and capture_seen("capture")
                  and all(phase_clean(phases, phase) for phase in CASE_A_PHASES) and exact_load and exact_unload)
    details.append(f"case A: {'PASS' if cases['A'] else 'FAIL'} scan_mode and pc_iso_en high, "
                   f"switched outputs unknown")

    # Case B
    status_b, seconds_b, text_b, log_b = results["powered"]
    exact_b, shifted_b = chains_exact(read_log(text_b)["delays"], "powered", CANCELLER_CHAINS, lengths)
    details.append(f"case B  canceller chains {CANCELLER_CHAINS[0]} to {CANCELLER_CHAINS[-1]}: traced "
                   + " ".join(str(lengths[n]) for n in CANCELLER_CHAINS) + f", shifted {shifted_b}")
    cases["B"] = status_b == 0 and "ISO END" in text_b and exact_b
    details.append(f"case B: {'PASS' if cases['B'] else 'FAIL'} scan_mode high, pc_iso_en low, canceller powered")

    # Case C
    details.append(phase_line("C", "exit", phases, unknown))
    details.append(capture_line("C", "exit"))
    cases["C"] = (finished and capture_seen("exit") and phase_clean(phases, "exit")
                  and phases["exit"]["samples"] > FUNCTION_CYCLES)
    details.append(f"case C: {'PASS' if cases['C'] else 'FAIL'} capture, then scan_mode falls with the canceller off")

    # Cases D and E: the shift leaves the isolation register open, then
    # scan_mode falls with clk stopped and no capture edge
    def reload_held(case, phase):
        details.append(phase_line(case, phase, phases, unknown))
        seen = [(name, value, held) for where, name, value, held in isolated["pins"] if where == phase]
        details.extend(f"case {case}  pinned {name} value {value} held {held}" for name, value, held in seen)
        return (phase_clean(phases, phase) and len(seen) == len(pins)
                and all(value == held for _, value, held in seen))

    def fall_line(case, phase):
        fall = isolated["falls"].get(phase)
        if fall is None:
            details.append(f"case {case}  {'fall':<10} not reported")
            return False
        details.append(f"case {case}  {'fall':<10} {plural(int(fall['rising_edges']), 'rising clk edge')} from "
                       f"the last shift edge to the fall, rst_n {fall['rst_n']}, {enable_net} "
                       f"{fall['enable_after']} after it, clk stopped for {fall['stopped_cycles']} periods")
        return fall["rising_edges"] == "0" and fall["stopped_cycles"] == str(STOPPED_CYCLES)

    held_d = reload_held("D", "reload")
    fall_d = fall_line("D", "fall_stop")
    details += [phase_line("D", phase, phases, unknown, enable_net) for phase in CASE_D_PHASES]
    cases["D"] = (finished and held_d and fall_d and phase_closed(phases, "fall_stop", STOPPED_CYCLES + 1)
                  and phase_closed(phases, "fall_run", FUNCTION_CYCLES))
    details.append(f"case D: {'PASS' if cases['D'] else 'FAIL'} scan_mode falls without capture, clk stopped, "
                   f"rst_n high")

    held_e = reload_held("E", "reset_load")
    fall_e = fall_line("E", "reset_stop")
    details += [phase_line("E", phase, phases, unknown, enable_net) for phase in CASE_E_PHASES]
    cases["E"] = (finished and held_e and fall_e and phase_closed(phases, "reset_stop", STOPPED_CYCLES + 1)
                  and phase_closed(phases, "reset_held", RESET_CYCLES)
                  and phase_closed(phases, "released", FUNCTION_CYCLES))
    details.append(f"case E: {'PASS' if cases['E'] else 'FAIL'} scan_mode falls without capture, clk stopped, "
                   f"rst_n low across the fall")

    # Case F: low pulses on pc_iso_en in shift, judged without a rising clk
    # edge inside and measured with one
    pulses = isolated["pulses"]
    judged = pulses.get("pulse", [])
    measured = pulses.get("pulse_edge", [])
    details.append("case F  pulses     " + ", ".join(
        f"{pulse['width_ps'] / 1000:.1f} ns with {plural(pulse['rising_edges'], 'rising clk edge')}"
        for pulse in judged))
    details.append(phase_line("F", "pulse", phases, unknown, enable_net))
    edge = phases.get("pulse_edge")
    if measured and edge:
        details.append(f"case F  pulse_edge {measured[0]['width_ps'] / 1000:.1f} ns pulse with "
                       f"{plural(measured[0]['rising_edges'], 'rising clk edge')}: {enable_net} open "
                       f"{edge['open_ps'] / 1000:.1f} ns in {plural(edge['open_pulses'], 'pulse')} "
                       f"(reported, not judged)")
    else:
        details.append("case F  pulse_edge not reported")
    cases["F"] = (finished and len(judged) == 2 and all(pulse["rising_edges"] == 0 for pulse in judged)
                  and phase_closed(phases, "pulse", 2) and len(measured) == 1
                  and measured[0]["rising_edges"] == 1 and edge is not None)
    details.append(f"case F: {'PASS' if cases['F'] else 'FAIL'} pulses on pc_iso_en in shift without a rising "
                   f"clk edge, canceller off")

    details += simcheck.bench_lines(text, "ISO ERROR")
    details += simcheck.bench_lines(text_b, "ISO ERROR")
    for name, (run_status, _, run_text, _) in results.items():
        if run_status != 0 or "ISO END" not in run_text:
            errors = [line for line in run_text.splitlines() if "error" in line.lower()]
            details.append(f"{name} run did not finish (exit {run_status}): {errors[:3]}")
    details += [f"netlist fault: {fault}" for fault in faults]

    # Verdict, in which a release may fail exactly the cases listed for it.
    # A planted fault must fail whatever is listed.
    failing = [case for case, good in cases.items() if not good]
    passing = [case for case, good in cases.items() if good]
    summary = (f"{options.netlist} ({seconds + seconds_b:.1f} s, exit {status} and {status_b}, "
               f"logs {log} {log_b})")
    if listed and not faults and failing == listed and not changes:
        for line in details:
            print(f"  {line}")
        reviews = ", ".join(sorted({NEW_CASES[case] for case in listed}))
        fail_verb = "fails" if len(listed) == 1 else "fail"
        pass_verb = "passes" if len(passing) == 1 else "pass"
        print(f"{NAME}: MISS {letters(listed)} {fail_verb} as listed for this netlist ({reviews}); "
              f"{letters(passing, span=True)} {pass_verb}, {summary}")
        return 0
    if listed:
        details.append(f"listed as misses: {', '.join(listed)}, failing: {', '.join(failing) or 'none'}")
    return simcheck.verdict(NAME, not listed and not failing and not faults, summary, details)


if __name__ == "__main__":
    sys.exit(main())
