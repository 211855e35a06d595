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
        lines.append(f"  always @({output}) if (clamp_armed && {output} !== 1'b0) "
                     f"clamp_seen(\"{clamp.name}\", {output});")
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
    lines += ["  endtask", "", f"  localparam int PINNED = {len(pins)};", "",
              "  task automatic pin_flops();"]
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
    """Figures of a bench log: phases, unknown outputs, delays, pinned flops, captures and the open exit."""
    log = {"phases": {}, "unknown": {}, "delays": {}, "pins": [], "captured": {}, "opened": {},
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
            log["pins"].append((words[2], words[4], words[6]))
        elif kind == "CAPTURED":
            log["captured"][words[2]] = (words[4], words[6])
        elif kind == "OPEN":
            log["opened"] = dict(zip(words[2::2], words[3::2]))
    return log


def phase_line(case, name, phases, unknown):
    counts = phases.get(name)
    if counts is None:
        return f"case {case}  {name:<10} not reported"
    return (f"case {case}  {name:<10} {counts['samples']:>4} samples, clamps not at 0 {counts['clamp_open']}, "
            f"clamp changes {counts['clamp_changes']}, unknown outputs {counts['output_unknown']}"
            + (f" ({unknown[name].strip()})" if unknown.get(name) else ""))


def phase_clean(phases, name):
    counts = phases.get(name)
    return (counts is not None and counts["samples"] > 0 and counts["clamp_open"] == 0
            and counts["clamp_changes"] == 0 and counts["output_unknown"] == 0)


def chains_exact(delays, phase, chains, lengths):
    shifted = delays.get(phase, {})
    return all(shifted.get(n) == lengths[n] for n in chains), " ".join(str(shifted.get(n)) for n in chains)


def main():
    parser = simcheck.arguments("Isolation clamps of a netlist in scan shift, capture and scan exit.")
    parser.add_argument("--netlist", type=Path, required=True, help="placed, routed or final netlist")
    options = parser.parse_args()
    work = options.work
    work.mkdir(parents=True, exist_ok=True)
    if not options.netlist.exists():
        simcheck.fail_early(NAME, f"{options.netlist} does not exist")

    # Clamps and their isolation enable
    outputs = netlist.cell_outputs(options.cell_models + options.sram_models)
    design = netlist.Netlist(options.netlist)
    tracer = Tracer(design, outputs)
    drivers = tracer.drivers
    clamps = [instance for instance in tracer.module.instances if instance.name.startswith("u_iso")]
    kinds = Counter(driver_kind(drivers, clamp.pins["A"][0]) for clamp in clamps)
    roots = Counter(root_net(drivers, clamp.pins["B"][0])[0] for clamp in clamps)
    faults = []
    if len(clamps) != EXPECTED_CLAMPS:
        faults.append(f"{len(clamps)} clamps, expected {EXPECTED_CLAMPS}")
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

    # Bad input: the scan_mode input of the enable's driver tied low, so that
    # the enable follows the register while it shifts
    changes = {}
    if options.bad:
        scan_pins = [pin for pin, (net, _) in enable_cell.pins.items()
                     if root_net(drivers, net)[0] == "scan_mode"]
        if len(scan_pins) != 1:
            simcheck.fail_early(NAME, f"{enable_cell.name} has {len(scan_pins)} inputs from scan_mode")
        changes[(enable_cell.name, scan_pins[0])] = "1'b0"
        details.append(f"bad input: {scan_pins[0]} of {enable_cell.name} tied to 0")
    folder = work / ("bad" if options.bad else "good")
    folder.mkdir(parents=True, exist_ok=True)
    powered_netlist = options.netlist
    if changes:
        powered_netlist = folder / "netlist_fault.v"
        powered_netlist.write_text(design.with_pins(changes))
        simcheck.write_patch(options.netlist, powered_netlist, folder / "scan_term_tied.patch")
    probes = dict(changes)
    probes.update({(clamp.name, "A"): PROBE for clamp in clamps})
    probed_netlist = folder / "netlist_probed.v"
    probed_netlist.write_text(design.with_declaration(design.with_pins(probes), TOP, f"  wire {PROBE};"))

    # Canceller off (cases A and C), then powered (case B)
    band_fill = max(lengths[n] for n in BAND_CHAINS)
    canceller_fill = max(lengths[n] for n in CANCELLER_CHAINS)
    runs = [("isolated", probed_netlist, True,
             [f"+shifts={band_fill + EXTRA_SHIFTS}", f"+fill={band_fill}", f"+function_cycles={FUNCTION_CYCLES}"]),
            ("powered", powered_netlist, False, [f"+shifts={canceller_fill + EXTRA_SHIFTS}", "+powered"])]
    results = {}
    for name, source, probed, plusargs in runs:
        watch = folder / f"watch_{name}.svh"
        watch_include(watch, clamps, pins, enable_net, probed)
        files = simcheck.write_file_list(options, folder / f"files_{name}.f",
                                         [source, simcheck.ROOT / "tests" / "iso_scan_tb.sv"])
        log = work / f"{'bad' if options.bad else 'run'}_{name}.log"
        status, seconds, text = simcheck.simulate(options, files, "iso_scan_tb", log,
                                                  defines=[f'ISO_SCAN_WATCH="{watch}"'], plusargs=plusargs)
        results[name] = (status, seconds, text, log)

    # Case A
    status, seconds, text, log = results["isolated"]
    finished = status == 0 and "ISO END" in text
    isolated = read_log(text)
    phases, unknown = isolated["phases"], isolated["unknown"]
    captured, opened = isolated["captured"], isolated["opened"]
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
    case_a = (finished and unknown_inputs == len(clamps) and capture_seen("capture")
              and all(phase_clean(phases, phase) for phase in CASE_A_PHASES) and exact_load and exact_unload)
    details.append(f"case A: {'PASS' if case_a else 'FAIL'} scan_mode and pc_iso_en high, switched outputs unknown")

    # Case B
    status_b, seconds_b, text_b, log_b = results["powered"]
    exact_b, shifted_b = chains_exact(read_log(text_b)["delays"], "powered", CANCELLER_CHAINS, lengths)
    details.append(f"case B  canceller chains {CANCELLER_CHAINS[0]} to {CANCELLER_CHAINS[-1]}: traced "
                   + " ".join(str(lengths[n]) for n in CANCELLER_CHAINS) + f", shifted {shifted_b}")
    case_b = status_b == 0 and "ISO END" in text_b and exact_b
    details.append(f"case B: {'PASS' if case_b else 'FAIL'} scan_mode high, pc_iso_en low, canceller powered")

    # Case C, and the exit without capture, which is only reported
    details.append(phase_line("C", "exit", phases, unknown))
    details.append(capture_line("C", "exit"))
    details.append(phase_line("C", "reload", phases, unknown))
    details += [f"case C  pinned {name} value {value} held {held}" for name, value, held in isolated["pins"]]
    pins_held = len(isolated["pins"]) == len(pins) and all(value == held for _, value, held in isolated["pins"])
    no_capture = phases.get("no_capture", {})
    details.append(f"case C  without capture: clamps passed unknowns in {opened.get('cycles', '?')} of "
                   f"{opened.get('watched', '?')} clk cycles after scan_mode fell ({enable_net} "
                   f"{opened.get('enable_after_fall', '?')} after the fall), unknown outputs in "
                   f"{no_capture.get('output_unknown', '?')} samples (reported, not judged)"
                   + (f" ({unknown['no_capture'].strip()})" if unknown.get("no_capture") else ""))
    case_c = (finished and capture_seen("exit") and phase_clean(phases, "exit")
              and phases["exit"]["samples"] > FUNCTION_CYCLES and pins_held and "cycles" in opened)
    details.append(f"case C: {'PASS' if case_c else 'FAIL'} capture, then scan_mode falls with the canceller off")

    details += simcheck.bench_lines(text, "ISO ERROR")
    details += simcheck.bench_lines(text_b, "ISO ERROR")
    for name, (run_status, _, run_text, _) in results.items():
        if run_status != 0 or "ISO END" not in run_text:
            errors = [line for line in run_text.splitlines() if "error" in line.lower()]
            details.append(f"{name} run did not finish (exit {run_status}): {errors[:3]}")
    details += [f"netlist fault: {fault}" for fault in faults]
    passed = case_a and case_b and case_c and not faults
    return simcheck.verdict(NAME, passed, f"{options.netlist} ({seconds + seconds_b:.1f} s, exit {status} and "
                                          f"{status_b}, logs {log} {log_b})", details)


if __name__ == "__main__":
    sys.exit(main())
