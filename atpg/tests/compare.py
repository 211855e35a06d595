#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py - test generator results against the exhaustive reference
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

import exhaustive

HEADER = ["site", "value", "class", "representative", "pattern", "unit"]
CLASSES = {"DT", "DI", "PD", "UD.TI", "UD.UU", "UD.BL", "UD.RE", "AU", "ND"}
DETECTED = {"DT", "DI"}
KINDS = {"chain_test", "random", "deterministic"}
VOLATILE_KEY = re.compile(r"(^|_)(run|elapsed|wall|cpu|date|host)(_|$)|seconds", re.I)


class Mismatch(Exception):
    pass


# ============================================================================
# Files of one run
# ============================================================================

def lfsr_flush(count):
    """Second flush of the chain test: x^31 + x^28 + 1 from a seed of 1, the
    new bit (bit 30 xor bit 27) shifted in first."""
    register = 1
    bits = []
    for _ in range(count):
        bit = ((register >> 30) ^ (register >> 27)) & 1
        register = ((register << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def sorted_pairs(pairs):
    keys = [key for key, value in pairs]
    if keys != sorted(keys):
        raise Mismatch(f"patterns.json keys not sorted: {keys}")
    return dict(pairs)


def read_patterns(out_dir):
    path = Path(out_dir) / "patterns.json"
    try:
        return json.loads(path.read_text(), object_pairs_hook=sorted_pairs)
    except (OSError, ValueError) as error:
        raise Mismatch(f"cannot read {path}: {error}")


def read_faults(out_dir):
    path = Path(out_dir) / "faults.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Mismatch(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        raise Mismatch(f"{path}: header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Mismatch(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(HEADER, fields))
        key = (row["site"], row["value"])
        if row["value"] not in ("0", "1"):
            raise Mismatch(f"{path}:{number}: value {row['value']}")
        if key in rows:
            raise Mismatch(f"{path}:{number}: {key[0]}/{key[1]} listed twice")
        row["line"] = number
        rows[key] = row
    return rows, lines


def read_report(out_dir):
    path = Path(out_dir) / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Mismatch(f"cannot read {path}: {error}")


def steady(value, dropped, trail=""):
    """The report without run times and other values that change from run to run."""
    if isinstance(value, dict):
        kept = {}
        for key, item in value.items():
            if VOLATILE_KEY.search(key):
                dropped.add(trail + key)
            else:
                kept[key] = steady(item, dropped, trail + key + ".")
        return kept
    if isinstance(value, list):
        return [steady(item, dropped, trail) for item in value]
    return value


# ============================================================================
# Checks
# ============================================================================

class Comparison:
    """One run of the test generator on a small netlist, with the reference's classes."""

    def __init__(self, reference, out_dir):
        self.reference = reference
        self.out_dir = Path(out_dir)
        self.patterns = read_patterns(out_dir)
        self.rows, self.lines = read_faults(out_dir)
        self.report = read_report(out_dir)
        self.loads = None
        self.chain_map = None
        self.usable = False
        tests = [pattern for pattern in self.patterns.get("patterns", []) if pattern.get("kind") == "chain_test"]
        self.captures = [pattern for pattern in self.patterns.get("patterns", []) if pattern.get("kind") != "chain_test"]
        self.pattern_problems = self.check_pattern_file()
        if tests and self.usable:
            self.loads = [[test["load"][self.chain_map[chain.index]] for chain in reference.chains] for test in tests]
        self.classes = dict(reference.classify(self.loads))
        self.program = None
        self.shift_detections = {}
        self.kinds = {pattern.get("index"): pattern.get("kind") for pattern in self.patterns.get("patterns", [])}
        if self.usable:
            order = [self.chain_map[chain.index] for chain in reference.chains]
            self.program = reference.program(self.patterns["patterns"], order)
            self.shift_classes()

    # ------------------------------------------------------------ the files

    def check_pattern_file(self):
        reference = self.reference
        design = reference.design
        protocol = reference.protocol
        data = self.patterns
        problems = []
        expected = {
            "format": "sesia-vec-patterns 1",
            "design": design.top,
            "netlist_sha256": design.sha256,
            "inputs": design.inputs,
            "outputs": design.outputs,
            "clocks": protocol.clocks,
        }
        for key, value in expected.items():
            if data.get(key) != value:
                problems.append(f"{key} is {data.get(key)!r}, expected {value!r}")
        for mode in ("capture", "shift"):
            stated = data.get("constants", {}).get(mode)
            wanted = {pin: str(value) for pin, value in getattr(protocol, mode).items()}
            if stated != wanted:
                problems.append(f"constants.{mode} is {stated!r}, expected {wanted!r}")
        listed = {entry.get("index"): position for position, entry in enumerate(data.get("chains", []))}
        if len(listed) != len(reference.chains):
            problems.append(f"{len(data.get('chains', []))} chains listed, the netlist has {len(reference.chains)}")
        self.chain_map = {}
        for chain in reference.chains:
            if chain.index not in listed:
                problems.append(f"chain {chain.index} not listed")
                continue
            entry = data["chains"][listed[chain.index]]
            self.chain_map[chain.index] = listed[chain.index]
            wanted = {"scan_in": chain.scan_in, "scan_out": chain.scan_out, "clock": chain.clock,
                      "length": len(chain.cells), "cells": chain.cells, "inverting": chain.inverting}
            for key, value in wanted.items():
                if entry.get(key) != value:
                    problems.append(f"chain {chain.index} {key} is {entry.get(key)!r}, expected {value!r}")
        if problems:
            return problems
        lengths = [len(chain.cells) for chain in sorted(reference.chains, key=lambda chain: listed[chain.index])]
        clocks = set(protocol.clocks)
        patterns = data.get("patterns", [])
        misfits = []
        flushes = 0
        if not any(pattern.get("kind") == "chain_test" for pattern in patterns):
            problems.append("no chain_test pattern")
        for position, pattern in enumerate(patterns):
            where = f"pattern {position}"
            if pattern.get("index") != position:
                problems.append(f"{where} has index {pattern.get('index')}")
            kind = pattern.get("kind")
            if kind not in KINDS:
                misfits.append(f"{where} has kind {kind!r}")
                continue
            load, unload = pattern.get("load"), pattern.get("unload")
            if not isinstance(load, list) or [len(item) for item in load] != lengths \
                    or any(set(item) - set("01") for item in load):
                misfits.append(f"{where} load does not fit the chains")
            if not isinstance(unload, list) or [len(item) for item in unload] != lengths \
                    or any(set(item) - set("01X") for item in unload):
                misfits.append(f"{where} unload does not fit the chains")
            if kind == "chain_test":
                if pattern.get("pi") != "" or pattern.get("po") != "" or unload != load:
                    problems.append(f"{where}: a chain test has empty pi and po and unloads its load")
                flushes += 1
                ordered = sorted(reference.chains, key=lambda chain: listed[chain.index])
                if flushes == 1:
                    for chain, item in zip(ordered, load or []):
                        if not any(item == ("0011" * len(item))[phase:phase + len(item)] for phase in range(4)):
                            problems.append(f"{where}: chain {chain.index} load {item} is no 0011 flush")
                elif flushes == 2:
                    bits = lfsr_flush(max(lengths))
                    for chain, item in zip(ordered, load or []):
                        wanted = "".join(str(bits[max(lengths) - 1 - cell]) for cell in range(len(item)))
                        if item != wanted:
                            problems.append(f"{where}: chain {chain.index} load {item} is not the LFSR flush {wanted}")
                else:
                    problems.append(f"{where}: a third chain test")
                continue
            pi, po = pattern.get("pi", ""), pattern.get("po", "")
            if len(pi) != len(design.inputs):
                misfits.append(f"{where} pi has {len(pi)} characters for {len(design.inputs)} inputs")
                continue
            for bit, symbol in zip(design.inputs, pi):
                if bit in clocks:
                    if symbol != "P":
                        problems.append(f"{where} clock {bit} is {symbol!r}, not P")
                elif bit in protocol.capture:
                    if symbol != str(protocol.capture[bit]):
                        problems.append(f"{where} {bit} is {symbol!r} against its capture constant")
                elif symbol not in "01":
                    misfits.append(f"{where} input {bit} is {symbol!r}")
            if len(po) != len(design.outputs) or set(po) - set("01X"):
                misfits.append(f"{where} po does not fit the outputs")
        self.usable = not misfits
        return misfits + problems

    def check_fault_list(self):
        problems = []
        body = self.lines[1:]
        if body != sorted(body, key=lambda line: (line.split("\t")[0], line.split("\t")[1])):
            problems.append("faults.tsv lines are not sorted by site and value")
        wanted = {(site, str(value)) for site, value in self.classes}
        boxes = {(site, str(value)) for (site, value), record in self.classes.items() if record["black_box"]}
        missing = sorted(wanted - boxes - set(self.rows))
        extra = sorted(set(self.rows) - wanted)
        problems += [f"{site}/{value}: missing from faults.tsv" for site, value in missing]
        problems += [f"{site}/{value}: no such pin or port in the netlist" for site, value in extra]
        count = len(self.patterns["patterns"])
        for (site, value), row in sorted(self.rows.items()):
            name = f"{site}/{value}"
            if row["class"] not in CLASSES:
                problems.append(f"{name}: class {row['class']}")
            if row["class"] == "DT":
                if not row["pattern"].isdigit() or int(row["pattern"]) >= count:
                    problems.append(f"{name}: DT with pattern {row['pattern']!r}")
            elif row["pattern"] != "-":
                problems.append(f"{name}: {row['class']} with pattern {row['pattern']!r}")
            if not row["unit"]:
                problems.append(f"{name}: no unit")
            target = tuple(row["representative"].rsplit("/", 1))
            if target not in self.rows:
                problems.append(f"{name}: representative {row['representative']} is not listed")
            elif self.rows[target]["representative"] != row["representative"]:
                problems.append(f"{name}: representative {row['representative']} is not its own representative")
        return problems

    # ------------------------------------------------------------ test program

    def first_through_program(self, fault):
        """First pattern by whose unload a segment of the test program has failed from every starting state."""
        if fault not in self.shift_detections:
            found = self.reference.first_detections([fault], self.program)
            self.shift_detections[fault] = found[fault]
        return self.shift_detections[fault]

    def shift_classes(self):
        """Scan enables stuck at 0 that the test program detects through its loads and unloads.

        The capture cycle cannot show them, since scan_en is 0 there anyway,
        so the reference's one-cycle classes leave them undetected.
        """
        for fault in self.reference.scan_enable_faults():
            key = (fault.site, fault.value)
            record = self.classes[key]
            if record["class"] in DETECTED:
                continue
            first = self.first_through_program(fault)
            if first is not None:
                truth = "DI" if self.kinds[first] == "chain_test" else "DT"
                self.classes[key] = dict(record, **{"class": truth, "cause": f"shift, pattern {first}"})

    def check_program(self):
        """Stated strobes against the good machine through the whole test program."""
        if not self.usable:
            return ["patterns.json does not fit the netlist"]
        return self.reference.program_problems(self.program)

    # ------------------------------------------------------------ classes

    def record(self, key):
        return self.classes[(key[0], int(key[1]))]

    def disagreements(self):
        """Every fault class of faults.tsv that the reference contradicts, by check."""
        found = {"detectable": [], "undetectable": [], "redundant": [], "untestable": [],
                 "structure": [], "aborted": [], "chain_test": []}
        chain_claims = [key for key, row in self.rows.items()
                        if row["class"] == "DI" and self.record(key)["chain"] is None]
        faults = [self.reference.fault_index[(site, int(value))] for site, value in chain_claims]
        chain = self.reference.chain_run(faults, self.loads) if self.loads else {}
        for key, row in sorted(self.rows.items()):
            if (key[0], int(key[1])) not in self.classes:
                continue
            record = self.record(key)
            name = f"{key[0]}/{key[1]}"
            stated = row["class"]
            truth = record["class"]
            note = f"{name}: faults.tsv {stated}, reference {truth}" + (f" ({record['cause']})" if record["cause"] else "")
            if truth in DETECTED and stated not in DETECTED:
                found["detectable"].append(note)
            if truth not in DETECTED and stated in DETECTED:
                found["undetectable"].append(note)
            if stated == "UD.RE" and truth != "UD.RE" and not (truth.startswith("UD.") and not record["free"]):
                found["redundant"].append(note)
            if stated in ("AU", "PD") and truth != "AU":
                found["untestable"].append(note)
            if stated == "ND":
                found["aborted"].append(note)
            if stated == "UD.UU" and not (record["unused"] or record["held_unused"]):
                found["structure"].append(note + ", not unused")
            if stated == "UD.TI" and not (record["tied"] or record["held_tied"]):
                found["structure"].append(note + ", not tied")
            if stated == "UD.BL" and not (record["blocked"] or record["held_blocked"] or record["held_unused"]):
                found["structure"].append(note + ", not blocked")
            if stated == "DI":
                flushed = record["chain"] if record["chain"] is not None else chain.get(self.reference.fault_index[(key[0], int(key[1]))])
                if not self.loads:
                    found["chain_test"].append(f"{name}: DI, and patterns.json has no usable chain test")
                elif not flushed:
                    found["chain_test"].append(f"{name}: DI, but the chain test does not find it")
        return found

    def collapsing(self):
        """Faults collapsed together must fail the same load and input vectors."""
        problems = []
        groups = {}
        for key, row in self.rows.items():
            if (key[0], int(key[1])) in self.classes:
                groups.setdefault(row["representative"], []).append(key)
        for representative, members in sorted(groups.items()):
            lanes = {self.record(key)["lanes"] for key in members}
            if len(lanes) > 1:
                problems.append(f"{representative}: members {', '.join(f'{s}/{v}' for s, v in sorted(members))} "
                                "fail different vectors")
        return problems

    # ------------------------------------------------------------ patterns

    def pattern_values(self, fault=None):
        order = [self.chain_map[chain.index] for chain in self.reference.chains]
        return self.reference.simulate_patterns(self.captures, order, fault)

    def check_expectations(self):
        """Stated po and unload values against the reference's good machine."""
        if not self.usable:
            return ["patterns.json does not fit the netlist"], 0
        problems = []
        masked = 0
        outputs, state, full = self.pattern_values()
        design = self.reference.design
        for lane, pattern in enumerate(self.captures):
            where = f"pattern {pattern['index']}"
            for position, bit in enumerate(design.outputs):
                stated = pattern["po"][position]
                value = outputs[bit]
                known = "1" if value[0] >> lane & 1 else "0" if value[1] >> lane & 1 else "X"
                if stated != "X" and stated != known:
                    problems.append(f"{where} po {bit}: stated {stated}, reference {known}")
            for chain in self.reference.chains:
                text = pattern["unload"][self.chain_map[chain.index]]
                for cell, slot in enumerate(chain.flops):
                    value = state[slot]
                    known = "1" if value[0] >> lane & 1 else "0" if value[1] >> lane & 1 else "X"
                    if text[cell] == "X" and known != "X":
                        masked += 1
                    elif text[cell] != known:
                        problems.append(f"{where} unload chain {chain.index} cell {chain.cells[cell]}: "
                                        f"stated {text[cell]}, reference {known}")
        return problems, masked

    def detection_lanes(self, fault):
        """Capture patterns, as lanes, whose stated values the fault contradicts."""
        outputs, state, full = self.pattern_values(fault)
        design = self.reference.design
        lanes = 0
        for lane, pattern in enumerate(self.captures):
            hit = False
            for position, bit in enumerate(design.outputs):
                stated = pattern["po"][position]
                value = outputs[bit]
                hit = hit or (stated == "1" and value[1] >> lane & 1) or (stated == "0" and value[0] >> lane & 1)
            for chain in self.reference.chains:
                text = pattern["unload"][self.chain_map[chain.index]]
                for cell, slot in enumerate(chain.flops):
                    value = state[slot]
                    hit = hit or (text[cell] == "1" and value[1] >> lane & 1) or (text[cell] == "0" and value[0] >> lane & 1)
            if hit:
                lanes |= 1 << lane
        return lanes

    def check_detections(self):
        """Each DT fault fails its stated pattern, and no earlier one."""
        if not self.usable:
            return ["patterns.json does not fit the netlist"]
        problems = []
        position = {pattern["index"]: lane for lane, pattern in enumerate(self.captures)}
        for key, row in sorted(self.rows.items()):
            if row["class"] != "DT" or (key[0], int(key[1])) not in self.classes:
                continue
            name = f"{key[0]}/{key[1]}"
            index = int(row["pattern"])
            if index not in position:
                problems.append(f"{name}: DT on pattern {index}, which has no capture")
                continue
            fault = self.reference.fault_index[(key[0], int(key[1]))]
            lanes = self.detection_lanes(fault)
            if not lanes >> position[index] & 1:
                # Not in the capture cycle, so through the loads and unloads or not at all
                first = self.first_through_program(fault)
                if first is None or first > index:
                    later = f"the test program first at pattern {first}" if first is not None else "nor does the test program"
                    problems.append(f"{name}: pattern {index} does not detect it, {later}")
                elif first < index:
                    problems.append(f"{name}: pattern {first} ({self.kinds[first]}) detects it before pattern {index}, "
                                    "through shift")
            elif lanes & ((1 << position[index]) - 1):
                first = self.captures[(lanes & -lanes).bit_length() - 1]["index"]
                problems.append(f"{name}: pattern {first} detects it before pattern {index}")
        return problems

    def confusion(self):
        table = Counter()
        for key, row in self.rows.items():
            if (key[0], int(key[1])) in self.classes:
                table[(self.record(key)["class"], row["class"])] += 1
        return table


def repeat_problems(first_dir, second_dir):
    problems = []
    for name in ("patterns.json", "faults.tsv"):
        first = (Path(first_dir) / name).read_bytes()
        second = (Path(second_dir) / name).read_bytes()
        if first != second:
            problems.append(f"{name} differs between two runs")
    dropped = set()
    if steady(read_report(first_dir), dropped) != steady(read_report(second_dir), set()):
        problems.append("report.json differs between two runs beyond its run times")
    return problems, sorted(dropped)


# ============================================================================
# Summary
# ============================================================================

def summary(comparison):
    lines = []
    table = comparison.confusion()
    stated = sorted({column for row, column in table})
    truths = sorted({row for row, column in table})
    lines.append("reference \\ faults.tsv " + " ".join(f"{name:>6s}" for name in stated))
    for truth in truths:
        lines.append(f"{truth:22s} " + " ".join(f"{table.get((truth, name), 0):6d}" for name in stated))
    checks = [("pattern file", comparison.pattern_problems), ("fault list", comparison.check_fault_list())]
    checks += sorted(comparison.disagreements().items())
    checks.append(("collapsing", comparison.collapsing()))
    expectations, masked = comparison.check_expectations()
    checks.append(("expectations", expectations))
    checks.append(("test program", comparison.check_program()))
    checks.append(("detections", comparison.check_detections()))
    for name, problems in checks:
        lines.append(f"{name}: {len(problems)} disagreements")
        lines += [f"  {problem}" for problem in problems]
    lines.append(f"unload bits stated X where the reference knows the value: {masked}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Test generator results against the exhaustive reference.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--protocol", required=True)
    parser.add_argument("--out", required=True, help="output folder of the test generator")
    arguments = parser.parse_args()
    try:
        reference = exhaustive.Reference(arguments.netlist, arguments.top, arguments.liberty, arguments.protocol)
        print(summary(Comparison(reference, arguments.out)))
    except (exhaustive.RefusedInput, Mismatch) as error:
        print(f"compare: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
