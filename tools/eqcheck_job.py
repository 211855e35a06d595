#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck_job.py - eqcheck job of a netlist against the RTL
# ----------------------------------------------------------------------------
"""Copies a netlist into the job's input folder without its scan outputs and
writes the job file beside that folder.  The reference is written by make."""

import argparse
import re
import shutil
import sys
from pathlib import Path

TOP = "sesia_vec"
CLOCKS = ["clk", "txclk"]
REMOVED_PORTS = ["scan_out"]


def without_ports(text, top, ports):
    """The netlist with the named outputs of the top turned into plain wires."""
    header = re.search(rf"\bmodule\s+\\?{top}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: the netlist has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){port}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to prove")
    parser.add_argument("--run", required=True, help="real folder the job runs in")
    parser.add_argument("--stages", help="synthesis stages, used as hints")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--findings", help="findings of the reference")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value, such as scan_en=0 (at least one)")
    options = parser.parse_args()
    if not options.constant:
        sys.exit("eqcheck_job: give the held inputs with --constant, such as scan_en=0")
    constants = {}
    for item in options.constant:
        port, _, value = item.partition("=")
        if not port or value not in ("0", "1"):
            sys.exit(f"eqcheck_job: --constant {item} is not PORT=0 or PORT=1")
        constants[port] = int(value)

    run = Path(options.run)
    inputs = run / "in"
    if run.resolve() != run.absolute():
        sys.exit(f"eqcheck_job: {run} passes through a symbolic link")
    if not (inputs / "ref.v").exists():
        sys.exit(f"eqcheck_job: write the reference {inputs / 'ref.v'} first")

    netlist = Path(options.netlist).read_text()
    (inputs / "net.v").write_text(without_ports(netlist, TOP, REMOVED_PORTS))

    hints = []
    if options.stages:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(options.stages, inputs / "stages")
        hints = ["in/stages"]

    # Where the reference holds an x, any value of the netlist may stand for it.
    golden_x = "free"
    if options.findings:
        kinds = {line.split()[0] for line in Path(options.findings).read_text().splitlines() if line.strip()}
        if kinds & {"x", "undriven", "full_case", "parallel_case"}:
            golden_x = "dont_care"

    boxes = "in/ref.v.boxes"
    lines = [
        f"input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {yaml_list(options.lib)}",
        f"mode: replace",
        f"golden_x: {golden_x}",
        f"coarse_cells: true",
        f"clock: {yaml_list(CLOCKS)}",
        # Two asynchronous clocks: the pulse guard cannot hold across them.
        f"control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        f"report_json: report.json",
        f"log_file: eqcheck.log",
    ]
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    (run / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
