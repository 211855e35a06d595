#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_xctrl.py - four-state RTL run, control outputs known after reset
# ----------------------------------------------------------------------------

import difflib
import shutil
import sys
from pathlib import Path

import simcheck
import work_folder

NAME = "check-xctrl"
CONTROL = ("sym_in_ready", "sym_out_valid", "sym_out_type", "scan_out", "tb_out_valid")

# Bad input: the output type register keeps its unknown start through reset
BAD_FILE = "out_merge.sv"
BAD_LINE = "      port_type_q   <= 2'd0;\n"


def bad_copy(sources, work):
    folder = work / "bad" / "rtl"
    try:
        work_folder.remove(folder)
    except work_folder.Refused as error:
        simcheck.fail_early(NAME, f"the bad copy's folder is refused: {error}")
    folder.mkdir(parents=True)
    copies = []
    for source in sources:
        target = folder / source.name
        shutil.copyfile(source, target)
        copies.append(target)
    original = (folder / BAD_FILE).read_text().splitlines(keepends=True)
    if original.count(BAD_LINE) != 1:
        simcheck.fail_early(NAME, f"the reset line of the bad input is not found once in {BAD_FILE}")
    changed = [line for line in original if line != BAD_LINE]
    (folder / BAD_FILE).write_text("".join(changed))
    patch = difflib.unified_diff(original, changed, f"rtl/{BAD_FILE}", f"bad/rtl/{BAD_FILE}")
    (work / "bad" / "reset_removed.patch").write_text("".join(patch))
    return copies


def main():
    parser = simcheck.arguments("Four-state run in which no control output is unknown after reset.")
    parser.add_argument("--design", nargs="+", type=Path, required=True, help="RTL sources or one netlist")
    parser.add_argument("--ready", type=int, default=70, help="percent of cycles with sym_out_ready high")
    options = parser.parse_args()
    work = options.work
    work.mkdir(parents=True, exist_ok=True)

    missing = [str(source) for source in options.design if not source.exists()]
    if missing:
        simcheck.fail_early(NAME, f"{', '.join(missing)} does not exist")
    if options.bad and not any(source.name == BAD_FILE for source in options.design):
        simcheck.fail_early(NAME, f"the bad input is a copy of the RTL, and {BAD_FILE} is not among the sources")

    stimulus, expected = simcheck.fresh_cases(NAME, work, ["xctrl"], options.cases_root)
    design = bad_copy(options.design, work) if options.bad else options.design
    files = simcheck.write_file_list(options, work / "files.f", design + [simcheck.ROOT / "tests" / "stream_tb.sv"])
    log = work / ("bad.log" if options.bad else "run.log")
    status, seconds, text = simcheck.simulate(
        options, files, "stream_tb", log,
        plusargs=[f"+in={stimulus}", f"+out={expected}", f"+ready={options.ready}", "+idle_unknown"])

    stream = simcheck.figures(text, "STREAM FIGURES ")
    unknown = simcheck.figures(text, "STREAM UNKNOWN ")
    details = [" ".join(str(source) for source in options.design) if len(options.design) == 1
               else f"{len(options.design)} RTL files"]
    details += simcheck.bench_lines(text, "STREAM ERROR")[:8]
    details += simcheck.bench_lines(text, "STREAM FIRST UNKNOWN")
    details.append("unknown cycles: " + ", ".join(f"{signal} {unknown.get(signal, '?')}" for signal in CONTROL))
    details.append("control outputs unknown at the start, before reset: "
                   + {1: "yes", 0: "no"}.get(stream.get("unknown_at_start"), "?"))
    details.append(f"cycles checked {stream.get('clk_checked', 0)} on clk and {stream.get('tx_checked', 0)} on txclk, "
                   f"beats in {stream.get('beats_in', 0)}, out {stream.get('beats_out', 0)}, "
                   f"records matched {stream.get('matched', 0)} of {stream.get('expected', 0)}")
    if options.bad:
        details.append(f"bad input: {work / 'bad' / 'reset_removed.patch'}")
    known = all(unknown.get(signal, -1) == 0 for signal in CONTROL)
    matched = stream.get("expected", 0) > 0 and stream.get("matched") == stream.get("expected")
    passed = (status == 0 and "STREAM RESULT PASS" in text and known and matched
              and stream.get("unknown_at_start") == 1
              and stream.get("clk_checked", 0) > 0 and stream.get("tx_checked", 0) > 0)
    return simcheck.verdict(NAME, passed, f"({seconds:.1f} s, exit {status}, log {log})", details)


if __name__ == "__main__":
    sys.exit(main())
