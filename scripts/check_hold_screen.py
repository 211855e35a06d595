#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_hold_screen.py - scan test step that screens the isolation hold
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import netlist
import simcheck
from check_scan import CHAINS, EXPECTED_CLOCK, TOP, Tracer

NAME = "check-hold-screen"
HOLD = "u_power_ctrl.u_iso_hold"
EXTRA_SHIFTS = 8

CANCELLER_CHAINS = [n for n in range(CHAINS) if EXPECTED_CLOCK[n] == "gated clk"]
ALL_OPEN = (1 << len(CANCELLER_CHAINS)) - 1

# Reads of scan_out[0] to scan_out[17] and the value each must give
STEPS = [("filled", ALL_OPEN, "chains full, clamps open"),
         ("pin_high", 0, "pc_iso_en high after the edge"),
         ("pin_fallen", 0, "pc_iso_en low, the hold keeps the clamps closed"),
         ("before_edge", 0, "still closed just before the next edge"),
         ("after_edge", ALL_OPEN, "released by the next edge")]


def read_steps(text):
    values = {}
    for line in simcheck.bench_lines(text, "HOLD READ "):
        words = line.split()
        values[words[2]] = words[3]
    return values


def main():
    parser = simcheck.arguments("Scan test step that screens the isolation hold on the netlist.")
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist")
    parser.add_argument("--hold", default=HOLD, help="instance of the isolation hold")
    options = parser.parse_args()
    work = options.work
    work.mkdir(parents=True, exist_ok=True)
    if not options.netlist.exists():
        simcheck.fail_early(NAME, f"{options.netlist} does not exist")

    outputs = netlist.cell_outputs(options.cell_models + options.sram_models)
    design = netlist.Netlist(options.netlist)
    tracer = Tracer(design, outputs)
    hold = next((instance for instance in tracer.module.instances if instance.name == options.hold), None)
    if hold is None or "Q" not in hold.pins:
        simcheck.fail_early(NAME, f"no flop {options.hold} with a Q pin in {options.netlist}")
    hold_net = hold.pins["Q"][0]
    hold_loads = tracer.loads.get(hold_net, [])
    if not hold_loads:
        simcheck.fail_early(NAME, f"Q of {options.hold} ({hold_net}) drives nothing")

    lengths = {}
    faults = []
    for n in CANCELLER_CHAINS:
        flops, fault = tracer.chain(n)
        lengths[n] = len(flops)
        if fault:
            faults.append(f"chain {n}: {fault}")
        if options.hold in {flop.name for flop in flops}:
            faults.append(f"chain {n} holds {options.hold}")
    shifts = max(lengths.values()) + EXTRA_SHIFTS
    details = [f"hold {hold.name} {hold.cell}, Q on {hold_net} to "
               + ", ".join(f"{pin} of {instance.name} {instance.cell}" for instance, pin in hold_loads),
               f"chains {CANCELLER_CHAINS[0]} to {CANCELLER_CHAINS[-1]} filled with ones in {shifts} shifts "
               f"(longest {max(lengths.values())} flops)"]

    # Bad input: every load of the hold's output sees it stuck at 1, at
    # isolation off
    simulated = options.netlist
    folder = work / ("bad" if options.bad else "good")
    folder.mkdir(parents=True, exist_ok=True)
    if options.bad:
        simulated = folder / "netlist_stuck.v"
        simulated.write_text(design.with_pins({(instance.name, pin): "1'b1" for instance, pin in hold_loads}))
        simcheck.write_patch(options.netlist, simulated, folder / "hold_stuck.patch")
        details.append(f"bad input: {simulated}, Q of {options.hold} stuck at 1 at its "
                       f"{len(hold_loads)} load{'s' if len(hold_loads) > 1 else ''}")

    files = simcheck.write_file_list(options, folder / "files.f", [simulated, simcheck.ROOT / "tests" / "hold_screen_tb.sv"])
    log = work / ("bad.log" if options.bad else "run.log")
    status, seconds, text = simcheck.simulate(options, files, "hold_screen_tb", log, plusargs=[f"+shifts={shifts}"])

    values = read_steps(text)
    passed = status == 0 and "HOLD END" in text and not faults
    details.append(f"{'step':<12} {'scan_out[17:0]':>14} {'expected':>8}  result")
    for step, want, meaning in STEPS:
        seen = values.get(step, "none")
        good = seen != "none" and all(digit in "0123456789abcdef" for digit in seen) and int(seen, 16) == want
        passed = passed and good
        details.append(f"{step:<12} {seen:>14} {want:>8x}  {'ok' if good else 'FAIL'}, {meaning}")
    details += [f"netlist fault: {fault}" for fault in faults]
    return simcheck.verdict(NAME, passed, f"{options.netlist} ({seconds:.1f} s, exit {status}, log {log})", details)


if __name__ == "__main__":
    sys.exit(main())
