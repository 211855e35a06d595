#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# classify.py - failing endpoints of the grade by class
# ----------------------------------------------------------------------------
"""Reads the endpoint tables that timing.tcl writes, one for each mode and
corner, and sorts the endpoints under a slack bar into the plan's classes
(Sesia-VEC implementation specification, section 13.1): count, WNS and TNS
of each, the worst path's stages, and the register groups' figures.  Any
endpoint that no class rule names is counted under 'others', so that
nothing is left out; a table that is missing or has a line that it can't
read stops the run."""

import argparse
import re
import sys
from pathlib import Path

# Classes in the plan's order; the first rule that matches an endpoint
# (or, for ports, its start) wins
CLASSES = [
    ("capture", "macro capture registers", lambda s, e: "capture_q" in e),
    ("pass2", "pass-2 registers", lambda s, e: "pass2_q" in e),
    ("ports", "ports by interface", lambda s, e: "/" not in s or "/" not in e),
    ("lanes", "lanes and the accumulate loop",
     lambda s, e: re.search(r"g_lane\[|u_accum\.|u_finish\.", e) is not None),
    ("operands", "x and operand fan-out", lambda s, e: re.search(r"u_select\.|u_feed\.", e) is not None),
    ("store_write", "write path into the store",
     lambda s, e: re.search(r"u_macro/A_(ADDR|DIN|BM|WEN|MEN|REN)|u_queue\.", e) is not None),
    ("clock_gate", "clock gate enable", lambda s, e: e.startswith("u_clock_gate")),
    ("band", "band and through bus", lambda s, e: not e.startswith("u_canceller/") or s.startswith("u_power_ctrl")),
    ("others", "others", lambda s, e: True),
]

INTERFACES = [("sym_in", r"^sym_in_"), ("sym_out", r"^sym_out_"), ("tb", r"^tb_"), ("pc", r"^pc_"),
              ("scan", r"^scan_"), ("reset", r"^(rst_n|tx_rst_n)$")]


def port_of(start, end):
    for name in (start, end):
        if "/" not in name:
            return name
    return ""


def classify(start, end):
    for key, _, rule in CLASSES:
        if rule(start, end):
            if key == "ports":
                port = port_of(start, end)
                for interface, pattern in INTERFACES:
                    if re.search(pattern, port):
                        return f"ports/{interface}"
                return "ports/other"
            return key
    raise AssertionError("the last class takes every endpoint")


def read_table(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("check\t"):
        sys.exit(f"classify.py: {path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] not in ("setup", "hold", "group"):
            sys.exit(f"classify.py: {path}:{number} can't be read: {line[:120]}")
        rows.append(fields)
    return rows


def stages(text, count):
    points = [point.rsplit(":", 2) for point in text.split()]
    shown = [f"    {pin} ({master}) {float(arrival):.3f}" for pin, master, arrival in points]
    if len(shown) > count:
        shown = shown[:3] + [f"    ... {len(shown) - count + 1} points ..."] + shown[-(count - 4):]
    return shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", type=Path, help="MODE_CORNER.tsv files")
    parser.add_argument("--bar", type=float, default=0.0, help="slack bar in ns (default 0)")
    parser.add_argument("--stages", type=int, default=12, help="points shown of each worst path")
    options = parser.parse_args()

    for path in options.tables:
        if not path.is_file():
            sys.exit(f"classify.py: {path} does not exist")
        mode_corner = path.stem
        rows = read_table(path)
        print(f"== {mode_corner}")
        for check in ("setup", "hold"):
            ends = [row for row in rows if row[0] == check and float(row[1]) < options.bar]
            if not ends:
                print(f"{check}: no endpoint under {options.bar:+.3f} ns")
                continue
            groups = {}
            for row in ends:
                groups.setdefault(classify(row[2], row[3]), []).append(row)
            print(f"{check}: {len(ends)} endpoints under {options.bar:+.3f} ns, "
                  f"TNS {sum(float(row[1]) for row in ends):.3f} ns")
            for key in sorted(groups, key=lambda k: min(float(row[1]) for row in groups[k])):
                members = groups[key]
                worst = min(members, key=lambda row: float(row[1]))
                print(f"  {key:<16} count {len(members):5d}  WNS {float(worst[1]):7.3f}  "
                      f"TNS {sum(float(row[1]) for row in members):9.3f} ns")
                print(f"    worst: {worst[2]} -> {worst[3]}")
                print("\n".join(stages(worst[6], options.stages)))

        # The register groups: worst slack of the paths that they launch and
        # capture, and the spread of their clock arrival
        groups = {}
        for row in rows:
            if row[0] != "group":
                continue
            kind = "capture" if "capture_q" in row[2] else "pass2"
            figures = dict(field.split("=") for field in row[6].split())
            groups.setdefault(kind, []).append(figures)
        for kind, members in sorted(groups.items()):
            line = [f"  group {kind:<8} {len(members)} registers"]
            for key in ("setup_launch", "setup_capture", "setup_scan", "hold_launch", "hold_capture", "hold_scan",
                        "arrival"):
                values = [float(m[key]) for m in members if m[key] not in ("none", "-inf", "inf")]
                line.append(f"{key} {min(values):.3f}..{max(values):.3f}" if values else f"{key} none")
            print("  ".join(line))


if __name__ == "__main__":
    main()
