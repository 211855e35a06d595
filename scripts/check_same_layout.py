#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_same_layout.py - netlist and layout held to a reference
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SECTIONS = ["COMPONENTS", "PINS", "SPECIALNETS", "NETS"]
SHOWN = 5


class ReadError(Exception):
    pass


def read_def(path):
    """The die area line and the entries of each compared section, by name."""
    text = open(path).read()
    die = re.findall(r"^DIEAREA .*;$", text, re.M)
    if len(die) != 1:
        raise ReadError(f"{path}: {len(die)} DIEAREA lines")
    sections = {}
    for name in SECTIONS:
        found = re.findall(r"^%s (\d+) ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
        if len(found) != 1:
            raise ReadError(f"{path}: {len(found)} {name} sections")
        count, body = found[0]
        entries = {}
        for entry in re.split(r"(?m)^(?=\s*- )", body):
            if not entry.strip():
                continue
            key = entry.split()[1] if entry.split()[0] == "-" else None
            if key is None or key in entries:
                raise ReadError(f"{path}: {name} entry {' '.join(entry.split()[:3])} not read or named twice")
            entries[key] = entry
        if len(entries) != int(count):
            raise ReadError(f"{path}: {name} holds {len(entries)} entries, its header {count}")
        sections[name] = entries
    return die[0], sections


def first_difference(left, right):
    """The first differing line of two texts, with its line number."""
    left_lines, right_lines = left.splitlines(), right.splitlines()
    for number, (a, b) in enumerate(zip(left_lines, right_lines), 1):
        if a != b:
            return number, a, b
    number = min(len(left_lines), len(right_lines)) + 1
    return number, "\n".join(left_lines[number - 1:number]) or "(end)", "\n".join(right_lines[number - 1:number]) or "(end)"


def short(line, limit=150):
    line = line.rstrip("\n")
    return line if len(line) <= limit else line[:limit] + " ..."


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's netlist, cells, pins and wiring to a reference layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reference", required=True, help="reference DEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference-netlist", required=True)
    args = parser.parse_args()

    failures = 0

    # Netlist
    try:
        netlist, reference = open(args.netlist).read(), open(args.reference_netlist).read()
    except OSError as error:
        print(f"FAIL netlist not read: {error}")
        netlist = reference = None
        failures += 1
    if netlist is not None and netlist != reference:
        number, a, b = first_difference(netlist, reference)
        print(f"FAIL {args.netlist} differs from {args.reference_netlist} first at line {number}: "
              f"'{short(a)}' against '{short(b)}'")
        failures += 1
    elif netlist is not None:
        print(f"netlist {args.netlist} equal to {args.reference_netlist} ({len(netlist.splitlines())} lines)")

    # Layout
    try:
        die, sections = read_def(args.def_path)
        reference_die, reference_sections = read_def(args.reference)
    except (OSError, ReadError) as error:
        print(f"FAIL layout not read: {error}")
        print("check-same-layout: FAIL")
        return 1
    if die != reference_die:
        print(f"FAIL die area '{die}' against '{reference_die}'")
        failures += 1
    for name in SECTIONS:
        entries, kept = sections[name], reference_sections[name]
        missing = sorted(set(kept) - set(entries))
        added = sorted(set(entries) - set(kept))
        changed = sorted(key for key in set(entries) & set(kept) if entries[key] != kept[key])
        for key in changed[:SHOWN]:
            _, a, b = first_difference(entries[key], kept[key])
            print(f"FAIL {name} {key}: '{short(a)}' against '{short(b)}'")
        for label, keys in (("missing", missing), ("added", added)):
            if keys:
                print(f"FAIL {name}: {len(keys)} entries {label}, first {' '.join(keys[:SHOWN])}")
        if changed or missing or added:
            print(f"FAIL {name}: {len(changed)} of {len(kept)} entries changed, {len(missing)} missing, {len(added)} added")
            failures += 1
        else:
            print(f"{name}: {len(kept)} entries equal")
    print(f"die area equal: {die}" if die == reference_die else "die area differs")
    print("check-same-layout: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
