#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_bist.py - memory BIST run on the netlist
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

import simcheck

NAME = "check-bist"
MACROS = 14
FAIL_BITS = 14
CORE_MODEL = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
DOUT_LINE = "assign A_DOUT=  dr_r;"

# Bad input: one read data bit of one macro stuck at 0
BAD_MACRO = 5
BAD_BIT = 37


def stuck_model(core, work, macro, bit):
    """Copy of the SRAM core model in which one macro, found by its instance path, has a stuck bit."""
    text = core.read_text()
    if text.count(DOUT_LINE) != 1:
        simcheck.fail_early(NAME, f"the read data line is not found once in {core}")
    label = f"g_bank[{macro}]"
    replacement = "\n".join([
        f"// Stuck-at-0 read data bit {bit} in macro {macro} alone",
        "bit stuck_here = 1'b0;",
        f"wire [P_DATA_WIDTH-1:0] stuck_mask = {{{{(P_DATA_WIDTH-1){{1'b0}}}}, 1'b1}} << {bit};",
        "initial begin",
        "  string path;",
        '  path = $sformatf("%m");',
        f"  for (int i = 0; i + {len(label)} <= path.len(); i++) begin",
        f'    if (path.substr(i, i + {len(label) - 1}) == "{label}") stuck_here = 1\'b1;',
        "  end",
        "end",
        "assign A_DOUT = stuck_here ? (dr_r & ~stuck_mask) : dr_r;"])
    path = work / "bad" / (core.stem + "_stuck.sv")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(DOUT_LINE, replacement))
    simcheck.write_patch(core, path, work / "bad" / "stuck_bit.patch")
    return path


def probe_include(path):
    """Length of the BIST run, measured on the output of the busy flag's clamp."""
    lines = [
        "  int busy_cycles = 0;",
        "  int busy_first  = -1;",
        "",
        "  always @(posedge clk) begin",
        "    if (dut.\\u_iso_bist_busy.u_and .X === 1'b1) begin",
        "      busy_cycles++;",
        "      if (busy_first < 0) busy_first = cycle;",
        "    end",
        "  end",
        "",
        "  task automatic report_probes();",
        "    $display(\"STREAM BIST busy_cycles %0d busy_from %0d\", busy_cycles, busy_first);",
        "  endtask",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = simcheck.arguments("Memory BIST run on the netlist, every macro passing.")
    parser.add_argument("--netlist", type=Path, required=True, help="placed, routed or synthesized netlist")
    parser.add_argument("--bad-macro", type=int, default=BAD_MACRO, help="macro with the stuck bit")
    parser.add_argument("--bad-bit", type=int, default=BAD_BIT, help="stuck read data bit")
    parser.add_argument("--stall-limit", type=int,
                        help="cycles without an output record that the bench allows, for a longer BIST run")
    parser.add_argument("--macros", type=int, default=MACROS,
                        help="macros of the store, whose slices share bist_fail bits by index modulo this count")
    options = parser.parse_args()
    work = options.work
    work.mkdir(parents=True, exist_ok=True)
    if not options.netlist.exists():
        simcheck.fail_early(NAME, f"{options.netlist} does not exist")
    if not 0 <= options.bad_macro < options.macros:
        simcheck.fail_early(NAME, f"the bad macro {options.bad_macro} is not one of the {options.macros} macros")

    stimulus, expected = simcheck.fresh_cases(NAME, work, ["bist"], options.cases_root)
    details = []
    if options.bad:
        cores = [model for model in options.sram_models if model.name == CORE_MODEL]
        if len(cores) != 1:
            simcheck.fail_early(NAME, f"{CORE_MODEL} is not among the SRAM models")
        stuck = stuck_model(cores[0], work, options.bad_macro, options.bad_bit)
        options.sram_models = [stuck if model == cores[0] else model for model in options.sram_models]
        details.append(f"bad input: {stuck}, read bit {options.bad_bit} of macro {options.bad_macro} stuck at 0")

    folder = work / ("bad" if options.bad else "good")
    folder.mkdir(parents=True, exist_ok=True)
    probes = folder / "probes.svh"
    probe_include(probes)
    files = simcheck.write_file_list(options, folder / "files.f",
                                     [options.netlist, simcheck.ROOT / "tests" / "stream_tb.sv"])
    log = work / ("bad.log" if options.bad else "run.log")
    status, seconds, text = simcheck.simulate(
        options, files, "stream_tb", log, defines=[f'STREAM_FORCES="{probes}"'],
        plusargs=[f"+in={stimulus}", f"+out={expected}", "+check_data", "+unknown_noted"]
        + ([f"+stall_limit={options.stall_limit}"] if options.stall_limit else []))

    pages = [line for line in simcheck.bench_lines(text, "STREAM STATUS ") if " page 0: " in line]
    fields = []
    for line in pages:
        done = re.search(r"bist_done (\d)", line)
        fail = re.search(r"bist_fail (\S+)", line)
        fields.append((done.group(1) if done else "?", fail.group(1) if fail else "?"))
    bist = simcheck.figures(text, "STREAM BIST ")
    stream = simcheck.figures(text, "STREAM FIGURES ")
    details += simcheck.bench_lines(text, "STREAM ERROR")[:8]
    details += [f"not judged here: {line}" for line in simcheck.bench_lines(text, "STREAM NOTE")[:2]]
    for number, (done, fail) in enumerate(fields):
        when = "before BIST_START" if number == 0 else "after the run"
        failing = []
        if re.fullmatch(r"[0-9a-f]{4}", fail):
            failing = sorted({bit % options.macros for bit in range(FAIL_BITS) if int(fail, 16) >> bit & 1})
            failing = [str(macro) for macro in failing]
        details.append(f"status page 0 {when}: bist_done {done}, bist_fail {fail}"
                       + (f" (macro {', '.join(failing)} failing)" if failing else ""))
    details.append(f"BIST busy for {bist.get('busy_cycles', '?')} clk cycles from cycle {bist.get('busy_from', '?')}, "
                   f"records matched {stream.get('matched', 0)} of {stream.get('expected', 0)}")
    passed = (status == 0 and "STREAM RESULT PASS" in text and len(fields) == 2
              and fields[0][0] == "0" and fields[1] == ("1", "0000") and bist.get("busy_cycles", 0) > 0)
    return simcheck.verdict(NAME, passed, f"{options.netlist} ({seconds:.1f} s, exit {status}, log {log})", details)


if __name__ == "__main__":
    sys.exit(main())
