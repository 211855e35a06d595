#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_iso.py - netlist run with every switched output unknown
# ----------------------------------------------------------------------------

import sys
from collections import Counter
from pathlib import Path

import netlist
import simcheck

NAME = "check-iso"
TOP = "sesia_vec"
PROBE = "iso_probe"

# 18 scan outputs and 84 functional outputs of the canceller (beat_admit,
# wr_room, bist_busy, bist_done, 14 bist_fail, out_valid, 64 out_data, idle).
# Releases 2.3 and 3.3 add window_shut and stall_wait, releases 2.4 and 3.4
# pass2_waiting and pass2_alone (--clamps 106).
EXPECTED_CLAMPS = 102

# Bad input: this clamp's isolation pin is tied high. The band ignores
# out_valid while no canceller tone is tracked, so only the clamp watch sees it.
BAD_CLAMP = "u_iso_out_valid.u_and"

# Every power-control record of the case holds isolation on, the clock off
# and the canceller in reset (pc_rst_n, pc_clk_en, pc_iso_en)
ISOLATED = 0b001


def root_net(drivers, net):
    """The first net behind a chain of buffers and the number of buffers passed."""
    for passed in range(64):
        sources = drivers.get(net, [])
        if len(sources) != 1 or not netlist.is_buffer(sources[0][0]):
            return net, passed
        net = sources[0][0].pins["A"][0]
    return net, 64


def driver_kind(drivers, net):
    """Where a clamp input comes from, behind the buffers that repair may have added."""
    net, passed = root_net(drivers, net)
    sources = drivers.get(net, [])
    if len(sources) != 1:
        return "undriven" if not sources else "several drivers"
    instance, _ = sources[0]
    if instance.name == "u_canceller" or instance.name.startswith("u_canceller/"):
        kind = "canceller"
    elif instance.cell.startswith("sg13g2_tie"):
        kind = "tie"
    else:
        return f"band ({instance.cell} {instance.name})"
    return kind + (" through buffers" if passed else "")


def probe_include(path, clamps):
    """Force of the probe net, and a watch on every clamp output once reset is over."""
    lines = [f"  initial force dut.{PROBE} = 1'bx;", "",
             "  int    clamp_unknown = 0;", "  string clamp_first   = \"\";", "",
             "  task automatic clamp_seen(input string name);",
             "    clamp_unknown++;",
             "    if (clamp_first == \"\") begin",
             "      clamp_first = name;",
             "      $display(\"STREAM ERROR %0.1f ns cycle %0d: clamp %s output unknown\", $realtime, cycle, name);",
             "    end",
             "  endtask", "",
             "  always @(negedge clk) begin",
             "    if (clk_armed) begin"]
    for clamp in clamps:
        lines.append(f"      if ($isunknown(dut.{netlist.escape(clamp.name)}.X)) clamp_seen(\"{clamp.name}\");")
    lines += ["    end", "  end", "",
              "  task automatic report_probes();",
              f"    $display(\"STREAM CLAMPS watched {len(clamps)} unknown %0d\", clamp_unknown);",
              "    if (clamp_unknown > 0) begin",
              "      errors++;",
              "    end",
              "  endtask"]
    path.write_text("\n".join(lines) + "\n")


def power_records(path):
    records = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        value = int(line, 16)
        if value >> 72 == 0x04:
            records.append(value & 0x7)
    return records


def main():
    parser = simcheck.arguments("Netlist run with the canceller's outputs unknown and isolation on.")
    parser.add_argument("--netlist", type=Path, required=True, help="placed, routed or synthesized netlist")
    parser.add_argument("--bad-clamp", default=BAD_CLAMP, help="clamp opened in the bad input")
    parser.add_argument("--clamps", type=int, default=EXPECTED_CLAMPS, help="number of clamps expected")
    options = parser.parse_args()
    work = options.work
    work.mkdir(parents=True, exist_ok=True)
    if not options.netlist.exists():
        simcheck.fail_early(NAME, f"{options.netlist} does not exist")

    stimulus, expected = simcheck.fresh_cases(NAME, work, ["iso"], options.cases_root)
    powers = power_records(stimulus)
    if not powers or any(record != ISOLATED for record in powers):
        simcheck.fail_early(NAME, f"the iso case must hold isolation, clock off and pc_rst_n low, has {powers}")

    # Clamps by name, their inputs and isolation pins
    outputs = netlist.cell_outputs(options.cell_models + options.sram_models)
    design = netlist.Netlist(options.netlist)
    module = design.top(TOP)
    drivers, _ = design.loads_and_drivers(module, outputs)
    clamps = [instance for instance in module.instances if instance.name.startswith("u_iso")]
    kinds = Counter(driver_kind(drivers, clamp.pins["A"][0]) for clamp in clamps)
    roots = Counter(root_net(drivers, clamp.pins["B"][0])[0] for clamp in clamps)
    cells = Counter(clamp.cell for clamp in clamps)
    details = [f"{len(clamps)} clamps ({', '.join(f'{count} {cell}' for cell, count in cells.items())}), "
               f"inputs from: {', '.join(f'{count} {kind}' for kind, count in kinds.items())}",
               f"isolation pins behind buffers: {', '.join(f'{count} on {net}' for net, count in roots.items())}"]
    faults = []
    if len(clamps) != options.clamps:
        faults.append(f"{len(clamps)} clamps, expected {options.clamps}")
    if any(kind.startswith(("band", "undriven", "several")) for kind in kinds):
        faults.append("a clamp input comes from outside the canceller")

    # Scan outputs are tied low until the chains are stitched, and from the chains' last flops after
    stitched = any(instance.cell.startswith("sg13g2_sdf") for item in design.modules.values()
                   for instance in item.instances)
    if stitched and any(kind.startswith("tie") for kind in kinds):
        faults.append("a clamp input is tied in a netlist with scan chains")
    if len(roots) != 1:
        faults.append("the clamps' isolation pins come from more than one net")

    # Every clamp input on one probe net, which the bench holds unknown
    changes = {(clamp.name, "A"): PROBE for clamp in clamps}
    good = design.with_declaration(design.with_pins(changes), TOP, f"  wire {PROBE};")
    copy = work / ("bad" if options.bad else "good") / "netlist_probed.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(good)
    if options.bad:
        if options.bad_clamp not in {clamp.name for clamp in clamps}:
            simcheck.fail_early(NAME, f"no clamp {options.bad_clamp}")
        changes[(options.bad_clamp, "B")] = "1'b1"
        details.append(f"bad input: B of {options.bad_clamp} tied to 1")
        reference = copy.with_name("netlist_probed_good.v")
        copy.rename(reference)
        copy.write_text(design.with_declaration(design.with_pins(changes), TOP, f"  wire {PROBE};"))
        simcheck.write_patch(reference, copy, copy.parent / "clamp_open.patch")
        reference.unlink()
    forces = copy.parent / "probes.svh"
    probe_include(forces, clamps)

    files = simcheck.write_file_list(options, copy.parent / "files.f", [copy, simcheck.ROOT / "tests" / "stream_tb.sv"])
    log = work / ("bad.log" if options.bad else "run.log")
    status, seconds, text = simcheck.simulate(
        options, files, "stream_tb", log, defines=[f'STREAM_FORCES="{forces}"'],
        plusargs=[f"+in={stimulus}", f"+out={expected}", "+check_data"])

    stream = simcheck.figures(text, "STREAM FIGURES ")
    watch = simcheck.figures(text, "STREAM CLAMPS ")
    unknown = simcheck.figures(text, "STREAM UNKNOWN ")
    details += simcheck.bench_lines(text, "STREAM ERROR")[:8]
    details += simcheck.bench_lines(text, "STREAM FIRST UNKNOWN")
    details.append("unknown cycles: " + ", ".join(f"{signal} {count}" for signal, count in unknown.items()))
    details.append(f"beats in {stream.get('beats_in', 0)}, out {stream.get('beats_out', 0)}, "
                   f"status words {stream.get('statuses', 0)}, records matched {stream.get('matched', 0)} "
                   f"of {stream.get('expected', 0)}, {stream.get('clk_checked', 0)} clk cycles watched")
    details.append(f"clamp outputs watched {watch.get('watched', 0)}, unknown {watch.get('unknown', '?')}")
    details += [f"netlist fault: {fault}" for fault in faults]
    matched = stream.get("expected", 0) > 0 and stream.get("matched") == stream.get("expected")
    passed = (status == 0 and "STREAM RESULT PASS" in text and matched and not faults
              and unknown and not any(unknown.values())
              and watch.get("watched") == len(clamps) and watch.get("unknown") == 0)
    return simcheck.verdict(NAME, passed, f"{options.netlist} ({seconds:.1f} s, exit {status}, log {log})", details)


if __name__ == "__main__":
    sys.exit(main())
