#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chain_ends.py - no excluded flop at either end of a scan chain
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from floorplan_check import read_def, read_lef, read_settings  # noqa: E402

NAME = "m7-chain-ends"


def chain_spans(settings):
    chains = []
    for key in ("switched_chains", "band_chains", "tx_chains"):
        first, last = [int(value) for value in settings[key].split()]
        chains += range(first, last + 1)
    return chains


def trace(design, masters, settings, chain):
    """Flops of one chain from scan_in to scan_out, through repeaters, the
    chain's clamp and its scan output gate."""
    components = design["components"]
    pins = design["pins"]
    twins = {re.sub(r"_\d+$", "", name) for name in settings["scan_map"].split()[1::2]}
    repeaters = settings["repeater_pattern"].split()
    passes = [re.compile(settings["scan_clamp_pattern"]), re.compile(settings["scan_gate_pattern"])]

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin, ("",))[0]

    def output(inst):
        nets = design["net_of"].get(inst, {})
        outputs = [pin for pin in nets if direction(inst, pin) == "OUTPUT"]
        for pin in ["Q", "X", "Y"] + sorted(outputs):
            if pin in outputs:
                return nets[pin]
        return None

    def passes_on(inst, pin):
        master = components[inst]["master"]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in repeaters):
            return True
        return pin == "A" and any((match := pattern.search(inst)) and int(match.group(1)) == chain for pattern in passes)

    start = pins.get(f"scan_in[{chain}]", {}).get("net")
    end = pins.get(f"scan_out[{chain}]", {}).get("net")
    if start is None or end is None:
        return None, f"scan chain {chain} has no scan_in or scan_out port"
    flops = []
    net = start
    while True:
        found, reached, queue, seen = [], False, [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            reached |= current == end
            for inst, pin in design["nets"].get(current, []):
                if inst not in components or direction(inst, pin) != "INPUT":
                    continue
                if pin == "SCD" and re.sub(r"_\d+$", "", components[inst]["master"]) in twins:
                    found.append(inst)
                elif passes_on(inst, pin):
                    queue.append(output(inst))
        if reached and not found:
            return flops, None
        if len(found) != 1 or reached:
            return None, f"scan chain {chain} forks or stops after {len(flops)} flops"
        if found[0] in flops:
            return None, f"scan chain {chain} loops at {found[0]}"
        flops.append(found[0])
        net = output(found[0])


def write_bad(path, source, first, other):
    """The layout with the names of two flops exchanged, so that an excluded
    name stands at the start of a chain."""
    swap = {first: other, other: first}

    def exchange(match):
        name = match.group(0).replace("\\", "")
        if name not in swap:
            return match.group(0)
        return re.sub(r"([\[\]])", r"\\\1", swap[name])

    with open(source) as stream:
        text = stream.read()
    text = re.sub(r"[^\s()]+", exchange, text)
    with open(path, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description="Fail where a flop of the exclusion pattern starts or ends a scan chain.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, then the respin's and the derivative's, in the order that the flow reads them")
    parser.add_argument("--pattern", help="exclusion pattern, if not the settings' scan_end_exclude")
    parser.add_argument("--write-bad", metavar="DEF",
                        help="write the layout with an excluded flop's name at the start of the first chain, and stop")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings = read_settings(path, settings)
    need = ["switched_chains", "band_chains", "tx_chains", "scan_map", "repeater_pattern",
            "scan_clamp_pattern", "scan_gate_pattern"]
    missing = [name for name in need if name not in settings]
    pattern = args.pattern or settings.get("scan_end_exclude", "")
    if missing or not pattern:
        print(f"FAIL {NAME}: cannot run, settings missing: {' '.join(missing) or 'scan_end_exclude'}")
        return 1
    exclude = re.compile(pattern)

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, AttributeError) as error:
        print(f"FAIL {NAME}: cannot run, {error}")
        return 1
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if unknown:
        print(f"FAIL {NAME}: cannot run, masters without LEF: {' '.join(unknown)}")
        return 1
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of.setdefault(inst, {})[pin] = net
    design["net_of"] = net_of

    # Chains
    failures = []
    chains = {}
    for chain in chain_spans(settings):
        flops, error = trace(design, masters, settings, chain)
        if error:
            failures.append(error)
        elif not flops:
            failures.append(f"scan chain {chain} holds no flop")
        else:
            chains[chain] = flops
    chained = {flop for flops in chains.values() for flop in flops}
    matched = sorted(flop for flop in chained if exclude.search(flop))
    if not failures and not matched:
        failures.append(f"no chained flop matches {pattern}, so the pattern names nothing")

    if args.write_bad:
        if failures or not chains:
            print(f"FAIL {NAME}: no bad layout written, the chains of {args.def_file} do not trace")
            return 1
        first = min(chains)
        other = next((flop for flop in chains[first] if exclude.search(flop)), None)
        if other is None or exclude.search(chains[first][0]):
            print(f"FAIL {NAME}: no bad layout written, chain {first} has no flop to exchange")
            return 1
        write_bad(args.write_bad, args.def_file, chains[first][0], other)
        print(f"bad layout {args.write_bad}: {chains[first][0]} and {other} exchange names")
        return 0

    # Ends
    for chain, flops in sorted(chains.items()):
        ends = [("first", flops[0]), ("last", flops[-1])]
        for place, flop in ends:
            if exclude.search(flop):
                failures.append(f"scan chain {chain}: {place} of {len(flops)} flops is {flop}")
        print(f"scan chain {chain:2d} {len(flops):4d} flops  {flops[0]}  ...  {flops[-1]}")

    for message in failures:
        print(f"FAIL {message}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {NAME}: {len(chains)} chains traced in {args.def_file}, {len(matched)} chained flops "
          f"match the pattern, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
