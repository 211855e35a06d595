#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design.py - design description of the 133 MHz grade
# ----------------------------------------------------------------------------
"""Writes the grade's design.json from release 1.3's: the same sources,
bench and cases, with clk at the grade's period, so that every bench run
(the power workload among them) runs at 7.5 ns, and the grade's function
constraints as the flow's."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="release 1.3's design.json")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's function constraints")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    design = json.loads(Path(options.start).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"design.py: {options.start} has {len(clocks)} entries for clk, not one")
    clocks[0]["period_ns"] = options.period
    clocks[0]["target_ns"] = options.period
    if not Path(options.sdc).is_file():
        raise SystemExit(f"design.py: {options.sdc} does not exist")
    design["flow"]["sdc"] = [options.sdc]
    Path(options.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
