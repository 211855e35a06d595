#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_power_lp.py - counted power, gate pulses and macro write pins
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (GENERATE_INDEX, Breakdown, Duty, counted_clock, counted_total, mw,  # noqa: E402
                             register_group, write_pins)

NAME = "lp-power"

# The duty run counts the window on the RTL and the sign-off on the final
# netlist, with the same bench, seed and window, so their edges agree cycle by
# cycle.  Only an edge on either end of the window can be counted by one run
# and not by the other, hence two pulses or toggles of slack over the window.
WINDOW_SLACK = 2

# The gate of pass 1's operand registers, which loads once a tone
PASS1_GATE = "u_canceller/u_tones.u_pass1_gate.u_cell"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def power_limit(path):
    """The max of the power_mw goal in a limits file."""
    limits = tomllib.loads(Path(path).read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "power_mw" and "max" in goal:
            return float(goal["max"])
    fail(f"{path} gives no max for power_mw")


def activity_line(line):
    match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    return (match.group(1).replace("\\", ""), match.group(2), match.group(3)) if match else None


def write_bad(breakdown, duty, source, out):
    """Activity copy with one gate held open and release 1.3's shared write pins on every macro.

    Release 1.3 drove each macro's A_WEN from the queue's write_fire, A_DIN
    from the 16-bit head term four times over and A_BM from the 4-bit slot,
    16 bits each; their toggles are the duty run's counts of those nets.
    """
    gates = breakdown.group_gates()
    gate = next((name for name in gates if "u_capture_gate" in name), gates[0])
    gate = f"{gate}.GCLK".replace("/", ".")
    clock_rate = breakdown.activity["clk"][0]
    rates = {}
    for macro in breakdown.split["macros"]:
        prefix = macro.replace("/", ".") + "."
        rates[prefix + "A_WEN"] = duty.shared["fire"][0] / duty.seconds
        for bit in range(64):
            rates[f"{prefix}A_DIN[{bit}]"] = duty.shared["term"][bit % 16] / duty.seconds
            rates[f"{prefix}A_BM[{bit}]"] = duty.shared["slot"][bit // 16] / duty.seconds
    rates[gate] = clock_rate
    lines = []
    changed = 0
    for line in Path(source).read_text().splitlines():
        parsed = activity_line(line)
        if parsed and parsed[0] in rates:
            line = line[:line.rindex("{")] + f"{{{rates[parsed[0]]:g} {0.5 if parsed[0] == gate else parsed[2]}}}"
            changed += 1
        lines.append(line)
    if changed != len(rates):
        fail(f"bad input: {changed} of {len(rates)} activity lines found in {source}")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"bad input {out}: {gate} at the clock rate, A_WEN, A_DIN and A_BM of "
          f"{len(breakdown.split['macros'])} macros at the shared nets' toggles")


def main():
    global NAME
    parser = argparse.ArgumentParser(description="Counted power, gate pulses and macro write pins of the respin")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--activity", type=Path, help="activity in place of the folder's own")
    parser.add_argument("--duty", required=True, type=Path, help="output of respin/lp/enable_duty.sh")
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--macro-lib", required=True, type=Path)
    parser.add_argument("--write-bad", type=Path, help="write the bad activity here and stop")
    parser.add_argument("--name", default=NAME, help="name of the check in its verdict, such as a derivative's")
    parser.add_argument("--reads-per-tone", type=int,
                        help="reads of every macro for each tone that starts pass 1 in the window")
    args = parser.parse_args()
    NAME = args.name

    report_path = args.signoff / "report.json"
    activity = args.activity or args.signoff / "activity" / "activity.tcl"
    inputs = [report_path, activity, args.signoff / "power" / "instances.tsv",
              args.signoff / "layout" / "final.pg.v", args.duty, args.limits, args.macro_lib]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    needed = ["power_mw", "macro_power_mw", "bench_peak_start_ns", "bench_peak_end_ns", "workload_ns"]
    if any(figure not in figures for figure in needed):
        fail(f"{report_path} lacks {[figure for figure in needed if figure not in figures]}")
    limit = power_limit(args.limits)
    duty = Duty(args.duty)
    breakdown = Breakdown(args.signoff / "power" / "instances.tsv", activity, args.macro_lib,
                          args.signoff / "layout" / "final.pg.v")
    if args.write_bad:
        write_bad(breakdown, duty, activity, args.write_bad)
        return 0
    failures = []

    # Window
    cycles = duty.cycles
    sign_off_cycles = breakdown.activity["clk"][0] * figures["workload_ns"] * 1e-9 / 2
    window = (figures["bench_peak_start_ns"], figures["bench_peak_end_ns"])
    print(f"window: duty run {duty.window[0]:.2f} to {duty.window[1]:.2f} ns, {cycles} cycles; "
          f"sign-off {window[0]:.2f} to {window[1]:.2f} ns, {sign_off_cycles:.1f} cycles")
    if abs(duty.window[0] - window[0]) > 0.01 or abs(duty.window[1] - window[1]) > 0.01 \
            or abs(sign_off_cycles - cycles) > 0.5:
        failures.append("the duty run's window is not the sign-off's power window")

    # The engine's macro split must add up to the macros' figure of the run
    split = breakdown.split
    engine = sum(split["pins"].values()) + split["switching"] + split["leakage"]
    print(f"macros: {mw(engine)} mW from the activity and the Liberty, {mw(split['sign_off'])} mW in "
          f"instances.tsv, {figures['macro_power_mw']:.3f} mW in report.json")
    if abs(engine - split["sign_off"]) > 5e-6:
        failures.append(f"the macros' split ({mw(engine)} mW) does not add up to the run's "
                        f"{mw(split['sign_off'])} mW")

    # (a) Count-based total
    _, clock, _ = counted_clock(breakdown.entries, duty)
    macro, counted = counted_total(breakdown.total, split, clock)
    print(f"total: {mw(breakdown.total)} mW signed off, {figures['power_mw']:.3f} mW in report.json; "
          f"macros {mw(split['sign_off'])} mW signed off, {mw(macro)} mW by counted accesses; "
          f"count-based total {mw(counted)} mW against {limit:g} mW ({args.limits})")
    if counted * 1e3 > limit:
        failures.append(f"count-based total {mw(counted)} mW over {limit:g} mW")

    # (b) Gate pulses and the flops behind each gate
    gates = breakdown.group_gates()
    counted_gates = set(gates) & set(duty.loads)
    extra = sorted(name for name in set(duty.gates) | set(duty.loads) if name not in breakdown.tree)
    print(f"gates: {len(gates)} register-group gates in the netlist, {len(counted_gates)} of them counted "
          f"by the duty run; slack {WINDOW_SLACK} pulses over the window")
    if not gates:
        failures.append("no register-group gate in the netlist")
    for name in extra:
        failures.append(f"{name} of the duty run is not a clock gate of the netlist")
    kinds = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0, -1e9])
    gated_groups = set()
    for gate in gates:
        if gate not in duty.gates or gate not in duty.loads:
            failures.append(f"{gate} has no enable or load count in the duty run")
            continue
        enabled = duty.gates[gate][0]
        loads = duty.loads[gate]
        _, clocked = breakdown.behind(gate)
        pulses = breakdown.toggles(gate, "GCLK") / 2 * cycles
        flop_pulses = max((breakdown.toggles(name, "CLK") / 2 * cycles for name in clocked), default=0.0)
        gated_groups.update(register_group(name) for name in clocked)
        excess = max(pulses, flop_pulses) - loads
        kind = kinds[GENERATE_INDEX.sub(r"\1[*]", gate.split("/")[-1].removesuffix(".u_cell"))]
        kind[0] += 1
        kind[1] += len(clocked)
        kind[2] += loads
        kind[3] += enabled
        kind[4] += pulses
        kind[5] = max(kind[5], excess)
        if enabled > loads:
            failures.append(f"{gate}: enabled in {enabled} cycles of the duty run, its group loads in {loads}")
        if excess > WINDOW_SLACK:
            failures.append(f"{gate}: {pulses:.0f} GCLK pulses and {flop_pulses:.0f} at its flops over the window, "
                            f"its group loads in {loads} cycles")
        if not clocked:
            failures.append(f"{gate} clocks no register")
    print(f"  {'gates':40s} {'count':>5s} {'flops':>6s} {'loads':>6s} {'enabled':>7s} {'pulses':>7s} {'excess':>6s}")
    for name, kind in sorted(kinds.items()):
        print(f"  {name:40s} {kind[0]:5d} {kind[1]:6d} {kind[2] / kind[0]:6.1f} {kind[3] / kind[0]:7.1f} "
              f"{kind[4] / kind[0]:7.1f} {round(kind[5], 1) + 0.0:6.1f}")
    print("  (loads, enabled and pulses over the window, mean of a kind; excess of pulses over loads, "
          "worst of a kind, at the gate or any flop behind it)")

    # Every flop of a gated group must sit behind a group gate
    behind_gates = {name for name, gate in breakdown.gate_of.items() if gate in gates}
    loose = [name for name, kind in breakdown.classes.items()
             if kind == "register" and register_group(name) in gated_groups and name not in behind_gates]
    print(f"gated register groups: {len(gated_groups)}, {len(loose)} of their flops clocked elsewhere")
    for name in loose[:10]:
        failures.append(f"{name} of a gated group is not clocked behind its gate")

    # Reads of each macro against the tones of the window, each tone's pass 1
    # counted by its gate's loads
    if args.reads_per_tone:
        tones = duty.loads.get(PASS1_GATE)
        if tones is None:
            failures.append(f"{PASS1_GATE} has no load count in the duty run, so the tones are not counted")
        else:
            reads = {bank: duty.states(bank)[(1, 0, 1)] for bank in sorted(duty.banks)}
            wanted = args.reads_per_tone * tones
            print(f"reads: {min(reads.values())} to {max(reads.values())} a macro over the window's {tones} tones, "
                  f"against {args.reads_per_tone} a tone")
            for bank, count in reads.items():
                if abs(count - wanted) > args.reads_per_tone * WINDOW_SLACK:
                    failures.append(f"macro of bank {bank}: {count} reads for {tones} tones, "
                                    f"not {args.reads_per_tone} a tone")

    # (c) Write pins against each macro's own writes
    banks = {int(re.search(r"g_bank\[(\d+)\]", macro).group(1)) for macro in split["macros"]}
    if banks != set(duty.banks) or banks != set(duty.pins):
        fail(f"macros of banks {sorted(banks)} in the netlist, {sorted(duty.banks)} counted by the duty run")
    rows = write_pins(breakdown, duty)
    print(f"write pins: toggles of A_WEN and the busiest A_DIN and A_BM bit over the window against 2 a write, "
          f"slack {WINDOW_SLACK} (A_DIN and A_BM: sign-off, then duty run)")
    print(f"  {'macro':54s} {'writes':>6s} {'A_WEN':>6s} {'A_DIN':>12s} {'A_BM':>12s}")
    for macro, writes, pins in rows:
        bank = int(re.search(r"g_bank\[(\d+)\]", macro).group(1))
        simulated = {"A_DIN": duty.pins[bank][0], "A_BM": duty.pins[bank][2]}
        print(f"  {macro:54s} {writes:6d} {pins['A_WEN']:6.0f} {pins['A_DIN']:6.0f} {simulated['A_DIN']:5d} "
              f"{pins['A_BM']:6.0f} {simulated['A_BM']:5d}")
        for pin, toggles in pins.items():
            if toggles > 2 * writes + WINDOW_SLACK:
                failures.append(f"{macro} {pin}: {toggles:.0f} toggles for {writes} writes")
        for pin, toggles in simulated.items():
            if toggles > 2 * writes:
                failures.append(f"{macro} {pin}: {toggles} toggles for {writes} writes in the duty run")

    for message in failures[:40]:
        print(f"  {message}")
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more")
    if failures:
        print(f"FAIL {NAME}: {len(failures)} failures; count-based total {mw(counted)} mW")
        return 1
    print(f"PASS {NAME}: count-based total {mw(counted)} mW (signed off {mw(breakdown.total)} mW), "
          f"{len(gates)} gates within their groups' loads, {len(rows)} macros' write pins within their writes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
