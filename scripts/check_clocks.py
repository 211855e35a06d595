#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clocks.py - clock report of a layout with its verdict
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

REPORT = Path(__file__).resolve().parent / "clock_report.tcl"
VERDICT = "check-clocks: "


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the clock branches of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/layout_checks/clocks")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--skew-limit", help="tighter limit of the skew within each group (ns)")
    parser.add_argument("--branch-limit", help="tighter limit of the skew across both clk branches (ns)")
    parser.add_argument("--spares", help="pattern of spare flops, whose clock pins must be tied low in their cluster")
    parser.add_argument("--used", metavar="PLAN", help="rewire table of a fix, whose spare flops are clocked from the tree")
    parser.add_argument("--offsets", metavar="TABLE", help="register groups clocked apart on purpose, with their windows")
    parser.add_argument("--group-gates", metavar="REGEX", help="clock gates of register groups, whose registers form a group")
    parser.add_argument("--tree-slew", action="store_true", help="hold every pin of the trees to the clock pin slew limit")
    parser.add_argument("--settings", action="append", default=[],
                        help="layout settings read after flow/settings.tcl, such as a derivative's")
    parser.add_argument("--corners", default="slow fast", help="corners of the arrivals and slews: slow, typ and fast")
    parser.add_argument("--stopped-branch", action="store_true",
                        help="the mode stops the switched branch at u_clock_gate (func_off): no clock behind it")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not Path(args.def_path).is_file():
        print(f"FAIL no layout {args.def_path}")
        print(VERDICT + "FAIL")
        return 1
    if args.used and not Path(args.used).is_file():
        print(f"FAIL no plan {args.used}")
        print(VERDICT + "FAIL")
        return 1
    if args.offsets and not Path(args.offsets).is_file():
        print(f"FAIL no table of offsets {args.offsets}")
        print(VERDICT + "FAIL")
        return 1
    missing = [path for path in args.settings if not Path(path).is_file()]
    if missing:
        print(f"FAIL no settings {' '.join(missing)}")
        print(VERDICT + "FAIL")
        return 1
    if args.used and not args.spares:
        print("FAIL a plan of used spares needs the pattern of the spare cells")
        print(VERDICT + "FAIL")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / (Path(args.def_path).stem + ".log")
    environment = dict(os.environ, DEF=args.def_path, SDC=args.sdc, WORK=str(work), THREADS="4")

    # Make exports a variable set on its command line, so the plan reaches
    # the report only through --used
    environment.pop("SPARE_PLAN", None)
    environment.pop("CLOCK_OFFSETS", None)
    environment.pop("CLOCK_GROUP_GATES", None)
    environment.pop("CLOCK_TREE_SLEW", None)
    environment.pop("CLOCK_SETTINGS", None)
    environment.pop("CLOCK_CORNERS", None)
    environment.pop("CLOCK_STOPPED", None)
    settings = " ".join(str(Path(path).resolve()) for path in args.settings) or None
    for name, value in (("CLOCK_SKEW_LIMIT", args.skew_limit), ("CLOCK_BRANCH_LIMIT", args.branch_limit),
                        ("CLOCK_OFFSETS", args.offsets), ("CLOCK_GROUP_GATES", args.group_gates),
                        ("CLOCK_TREE_SLEW", "1" if args.tree_slew else None), ("CLOCK_SETTINGS", settings),
                        ("CLOCK_CORNERS", None if args.corners == "slow fast" else args.corners),
                        ("CLOCK_STOPPED", "1" if args.stopped_branch else None),
                        ("SPARES", args.spares), ("SPARE_PLAN", args.used)):
        if value is not None:
            environment[name] = value

    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run([args.openroad, "-no_init", "-exit", str(REPORT)], stdout=output,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            status = None
            output.write(f"\n{error}\n")
    lines = log.read_text(errors="replace").splitlines()

    # The report runs from the clock gate's line to the verdict
    first = next((i for i, line in enumerate(lines) if line.startswith("clock gate ")), None)
    verdicts = [line for line in lines if line.startswith(VERDICT)]
    for line in lines[first:] if first is not None else []:
        print(line)
    seconds = time.time() - start
    if status == 0 and verdicts == [VERDICT + "PASS"]:
        print(f"check-clocks: {seconds:.0f} s, log {log}")
        return 0
    if not verdicts:
        print(f"FAIL the clock report stopped (exit {status}) before its verdict, last lines of {log}:")
        for line in lines[-12:]:
            print("    " + line)
        print(VERDICT + "FAIL")
    print(f"check-clocks: {seconds:.0f} s, log {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
