#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# standalone_sdc.py - mode constraints with their common files inlined
# ----------------------------------------------------------------------------

import argparse
import os
import re

SOURCE = re.compile(r"^source \[file join \$constraints_dir (\S+)\]\s*$")
RULE = "# " + "-" * 76
TITLE = "# " + "=" * 76


def split_banner(lines):
    if len(lines) >= 3 and lines[0] == RULE and lines[2] == RULE:
        return lines[1], lines[3:]
    return None, lines


HELPER = "source /opt/signoff/sdc.tcl"
OUTSIDE = re.compile(r"^set (clk|txclk)_outside\s+\[at_mean_arrival \1\]\s*$")
DELAY = re.compile(r"^(set_(input|output)_delay)(\s+)\{\*\}\$(clk|txclk)_outside(\s+)((?:-max|-min)\s+)?(\S+)(.*)$")
TREE = "if {[info exists ::clock_tree_built] && $::clock_tree_built} {"


def arrival_lines(arrivals):
    """The mean arrivals as a table, and the pick of one corner"""
    corners = " ".join("%s {%s}" % (corner, " ".join("%s %.4f" % item for item in sorted(clocks.items())))
                       for corner, clocks in arrivals.items())
    return [
        "# Mean clock arrival at the block's registers in ns, at each corner, from the",
        "# routed layout with the parasitics of the views.  The budgets count from it:",
        "# input delays add it and output delays take it off.  Set sesia_vec_corner to",
        "# " + ", ".join(arrivals) + " before reading this file; it is %s otherwise." % next(iter(arrivals)),
        "set mean_arrival {%s}" % corners,
        "if {![info exists sesia_vec_corner]} {",
        "    set sesia_vec_corner %s" % next(iter(arrivals)),
        "}",
        "set clk_arrival   [dict get $mean_arrival $sesia_vec_corner clk]",
        "set txclk_arrival [dict get $mean_arrival $sesia_vec_corner txclk]",
    ]


def with_arrival(line):
    """A port delay against the clock edge at the port, with the arrival in it"""
    match = DELAY.match(line)
    if not match:
        return line
    command, kind, space, clock, gap, bound, value, rest = match.groups()
    sign = "+" if kind == "input" else "-"
    return "%s%s-clock %s%s%s[expr {%s %s $%s_arrival}]%s" % (
        command, space, clock, gap, bound or "", value, sign, clock, rest)


def inline(path, dropped, arrivals=None):
    folder = os.path.dirname(path)
    _, body = split_banner(open(path).read().splitlines())
    out = []
    skip_block = False
    for line in body:
        if line.startswith("set constraints_dir "):
            # A grade's folder under constraints/ sources the common files of
            # its parent
            if line.strip() == "set constraints_dir [file dirname [file dirname [info script]]]":
                folder = os.path.dirname(os.path.dirname(path))
            continue
        if arrivals is not None:
            if skip_block:
                skip_block = line != "}"
                continue
            if line == TREE:
                if out and out[-1].startswith("#"):
                    out.pop()
                out += ["# The clocks of the routed block are propagated.", "set_propagated_clock [all_clocks]"]
                skip_block = True
                continue
            if line == HELPER:
                out += arrival_lines(arrivals)
                continue
            if OUTSIDE.match(line):
                continue
            line = with_arrival(line)
        match = SOURCE.match(line)
        if match:
            included = os.path.join(folder, match.group(1))
            title, _ = split_banner(open(included).read().splitlines())
            out += [TITLE, title or "# " + match.group(1), TITLE]
            out += inline(included, dropped, arrivals)
            continue
        if any(line.startswith(command + " ") for command in dropped):
            continue
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="mode constraints, such as constraints/func.sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--description", required=True, help="banner text after the file name")
    parser.add_argument("--drop", action="append", default=[], help="leave out lines of this command")
    parser.add_argument("--arrivals", nargs="*", help="files of 'corner mode clock ns' lines: the port budgets then "
                        "take the mean clock arrivals as numbers, and the sign-off helper is left out")
    args = parser.parse_args()

    arrivals = None
    if args.arrivals is not None:
        arrivals = {}
        for path in args.arrivals:
            for line in open(path):
                corner, mode, clock, value = line.split()
                arrivals.setdefault(corner, {})[clock] = float(value)
        if not arrivals or any(set(clocks) != {"clk", "txclk"} for clocks in arrivals.values()):
            raise SystemExit("arrivals missing for clk or txclk in " + " ".join(args.arrivals))

    # Blank lines collapse where a banner or a dropped line was taken out
    lines = inline(args.sdc, args.drop, arrivals)
    if arrivals is not None:
        left = [line for line in lines if "_outside" in line or "/opt/signoff" in line or "clock_tree_built" in line]
        if left:
            raise SystemExit("lines left on the helper: " + left[0])
    text = []
    for line in lines:
        if line == "" and (not text or text[-1] == ""):
            continue
        text.append(line)
    while text and text[-1] == "":
        text.pop()

    name = os.path.basename(args.output)
    banner = [RULE, "# %s - %s" % (name, args.description), RULE, ""]
    with open(args.output, "w") as out:
        out.write("\n".join(banner + text) + "\n")


if __name__ == "__main__":
    main()
