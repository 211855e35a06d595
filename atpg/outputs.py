# ----------------------------------------------------------------------------
# outputs.py - patterns, fault list, reports and chain description
# ----------------------------------------------------------------------------

import json
from collections import Counter
from pathlib import Path

UNKNOWN = 2
CLASSES = ["DT", "DI", "PD", "UD.TI", "UD.UU", "UD.BL", "UD.RE", "AU", "ND"]
SYMBOL = {0: "0", 1: "1", 2: "X"}


def text_of(bits):
    return "".join(SYMBOL[int(bit)] for bit in bits)


# ============================================================================
# Patterns
# ============================================================================

def chain_entries(model):
    entries = []
    for chain in model.chains:
        entries.append({
            "index": chain.index,
            "scan_in": chain.scan_in,
            "scan_out": chain.scan_out,
            "clock": chain.clock,
            "domain": chain.domain,
            "length": len(chain.flops),
            "cells": [flop.instance.name for flop in chain.flops],
            "inverting": chain.inverting,
        })
    return entries


def split_cells(model, cells, observed=None):
    """Cell values in chain-flop order as one string per chain; chains not observed read X."""
    strings = []
    start = 0
    for chain in model.chains:
        length = len(chain.flops)
        values = cells[start:start + length]
        start += length
        if observed is not None and chain.index not in observed:
            strings.append("X" * length)
            continue
        strings.append("".join(SYMBOL[int(value)] if value == UNKNOWN else SYMBOL[int(value) ^ chain.out_parity[i]]
                               for i, value in enumerate(values)))
    return strings


def pattern_entries(run):
    model = run.model
    entries = []
    for number, loads in enumerate(run.flush_loads):
        strings = [text_of(cells) for cells in loads]
        entries.append({"index": len(entries), "kind": "chain_test", "load": strings, "pi": "", "po": "",
                        "unload": strings})
    iso_test_done = False
    for pattern in run.patterns:
        if pattern["mode"] == "iso" and not iso_test_done:
            entries.append(iso_chain_test(run))
            iso_test_done = True
        engine = run.engines[pattern["mode"]]
        load = []
        start = 0
        for chain in model.chains:
            length = len(chain.flops)
            load.append(text_of(pattern["load"][start:start + length]))
            start += length
        free = dict(zip(engine.free, pattern["pi"]))
        pi = []
        for bit in model.inputs:
            if bit in model.protocol.clocks:
                pi.append("P" if engine.clock else "0")
            elif bit in engine.constants:
                pi.append(str(engine.constants[bit]))
            else:
                pi.append(str(int(free[bit])))
        entries.append({
            "index": len(entries),
            "kind": pattern["kind"],
            "load": load,
            "pi": "".join(pi),
            "po": text_of(pattern["po"]),
            "unload": split_cells(model, pattern["cells"], run.observed_chains(pattern["mode"])),
        })
    if "iso" in run.sets and not iso_test_done:
        entries.append(iso_chain_test(run))
    return entries


def iso_chain_test(run):
    """The 0011 flush in the isolated set; chains behind closed clamps read X."""
    model = run.model
    load = [text_of(cells) for cells in run.iso_flush]
    unload = [text if chain.index in run.iso_observed else "X" * len(text)
              for chain, text in zip(model.chains, load)]
    return {"index": None, "kind": "iso_chain_test", "load": load, "pi": "", "po": "", "unload": unload}


def write_patterns(run, path):
    model = run.model
    protocol = model.protocol
    constants = {mode: {pin: str(value) for pin, value in values.items()} for mode, values in protocol.modes.items()}
    data = {
        "format": "sesia-vec-patterns 1",
        "design": model.top,
        "netlist_sha256": model.sha256,
        "inputs": list(model.inputs),
        "outputs": list(model.outputs),
        "constants": constants,
        "clocks": list(protocol.clocks),
        "chains": chain_entries(model),
        "patterns": pattern_entries(run),
    }
    for index, entry in enumerate(data["patterns"]):
        entry["index"] = index
    Path(path).write_text(json.dumps(data, indent=1, sort_keys=True) + "\n")
    return data


# ============================================================================
# Faults and reports
# ============================================================================

def write_faults(run, path):
    faults = run.faults
    rows = []
    for fault in range(faults.count):
        representative = int(faults.representative[fault])
        pattern = faults.pattern[fault]
        rows.append((faults.name[fault], fault & 1, faults.classes[fault],
                     f"{faults.name[representative]}/{representative & 1}",
                     str(pattern) if faults.classes[fault] == "DT" else "-", faults.unit[fault]))
    rows.sort(key=lambda row: (row[0], row[1]))
    lines = ["site\tvalue\tclass\trepresentative\tpattern\tunit"]
    lines += ["\t".join(str(item) for item in row) for row in rows]
    Path(path).write_text("\n".join(lines) + "\n")


def coverage(counts):
    total = sum(counts.values())
    detected = counts.get("DT", 0) + counts.get("DI", 0)
    untestable = sum(count for name, count in counts.items() if name.startswith("UD."))
    test = 100.0 * detected / (total - untestable) if total - untestable else 0.0
    fault = 100.0 * detected / total if total else 0.0
    return round(test, 3), round(fault, 3)


def summary(run):
    faults = run.faults
    model = run.model
    collapsed = Counter(faults.classes[fault] for fault in run.representatives)
    uncollapsed = Counter(faults.classes)
    by_unit = {}
    for unit in model.units:
        members = [fault for fault in range(faults.count) if faults.unit[fault] == unit]
        if not members:
            continue
        reps = [fault for fault in run.representatives if faults.unit[fault] == unit]
        counts_all = Counter(faults.classes[fault] for fault in members)
        counts_rep = Counter(faults.classes[fault] for fault in reps)
        by_unit[unit] = {
            "collapsed": dict(sorted(counts_rep.items())),
            "uncollapsed": dict(sorted(counts_all.items())),
            "test_coverage_collapsed": coverage(counts_rep)[0],
            "test_coverage_uncollapsed": coverage(counts_all)[0],
            "faults_collapsed": len(reps),
            "faults_uncollapsed": len(members),
        }
    reasons = Counter()
    for fault in run.representatives:
        if faults.classes[fault] in ("AU", "ND", "PD"):
            reasons[(faults.classes[fault], faults.reason[fault] or "-")] += 1
    kinds = Counter()
    for pattern in run.pattern_data["patterns"]:
        kinds[pattern["kind"]] += 1
    longest = max(len(chain.flops) for chain in model.chains)
    captures = sum(count for kind, count in kinds.items() if "chain_test" not in kind)
    chain_tests = sum(count for kind, count in kinds.items() if "chain_test" in kind)
    cycles = chain_tests * 2 * longest + captures * (longest + 1) + longest + kinds.get("reset", 0)
    test_collapsed, fault_collapsed = coverage(collapsed)
    test_uncollapsed, fault_uncollapsed = coverage(uncollapsed)
    return {
        "format": "sesia-vec-atpg-report 1",
        "design": model.top,
        "netlist": str(run.arguments.netlist),
        "netlist_sha256": model.sha256,
        "counts": {"collapsed": dict(sorted(collapsed.items())), "uncollapsed": dict(sorted(uncollapsed.items()))},
        "faults": {"collapsed": len(run.representatives), "uncollapsed": faults.count},
        "coverage": {
            "test_collapsed": test_collapsed, "test_uncollapsed": test_uncollapsed,
            "fault_collapsed": fault_collapsed, "fault_uncollapsed": fault_uncollapsed,
        },
        "units": by_unit,
        "patterns": dict(sorted(kinds.items())),
        "pattern_count": len(run.pattern_data["patterns"]),
        "compaction": run.compaction,
        "test_cycles": cycles,
        "test_time_us_at_25_MHz": round(cycles * 0.04, 1),
        "chains": {"count": len(model.chains), "longest": longest,
                   "scan_flops": len(model.chain_flops)},
        "undetected_reasons": [{"class": name, "reason": reason, "collapsed": count}
                               for (name, reason), count in sorted(reasons.items(), key=lambda item: (-item[1], item[0]))],
        "detected_through_shift": sorted(f"{faults.name[member]}/{member & 1}" for member in range(faults.count)
                                         if int(faults.representative[member]) in run.shift_credited),
        "settings": {key: value for key, value in sorted(run.settings.items()) if key != "threads"},
        "run_seconds": run.times,
        "threads": run.settings.get("threads"),
    }


def write_report(run, path_json, path_text):
    report = summary(run)
    Path(path_json).write_text(json.dumps(report, indent=1, sort_keys=True) + "\n")
    lines = [f"Stuck-at test of {report['design']}", "",
             f"Netlist      {report['netlist']}",
             f"SHA-256      {report['netlist_sha256']}",
             f"Chains       {report['chains']['count']}, longest {report['chains']['longest']}, "
             f"{report['chains']['scan_flops']} scan flops",
             f"Patterns     {report['pattern_count']} (" + ", ".join(f"{kind} {count}" for kind, count in
                                                       report["patterns"].items()) + ")",
             "Compaction   " + ", ".join(f"{name} {entry.get('before', 0)} to {entry.get('after', 0)}"
                                         for name, entry in report["compaction"].items()),
             f"Test cycles  {report['test_cycles']} ({report['test_time_us_at_25_MHz']} us at 25 MHz)",
             f"Run time     {report['run_seconds'].get('total', 0)} s with {report['threads']} threads "
             "(report.json gives the time at the end of each step)", ""]
    coverage_table = report["coverage"]
    lines += ["Coverage            collapsed  uncollapsed",
              f"  test coverage     {coverage_table['test_collapsed']:8.3f}%   {coverage_table['test_uncollapsed']:8.3f}%",
              f"  fault coverage    {coverage_table['fault_collapsed']:8.3f}%   {coverage_table['fault_uncollapsed']:8.3f}%", ""]
    lines.append("Class    collapsed  uncollapsed")
    for name in CLASSES:
        lines.append(f"  {name:6s} {report['counts']['collapsed'].get(name, 0):9d} "
                     f"{report['counts']['uncollapsed'].get(name, 0):12d}")
    lines.append(f"  {'total':6s} {report['faults']['collapsed']:9d} {report['faults']['uncollapsed']:12d}")
    lines += ["", "By unit (collapsed)",
              "  unit        faults    DT    DI    PD    UD    AU    ND   test coverage"]
    for unit, entry in report["units"].items():
        counts = entry["collapsed"]
        ud = sum(count for name, count in counts.items() if name.startswith("UD."))
        lines.append(f"  {unit:10s} {entry['faults_collapsed']:7d} {counts.get('DT', 0):5d} {counts.get('DI', 0):5d} "
                     f"{counts.get('PD', 0):5d} {ud:5d} {counts.get('AU', 0):5d} {counts.get('ND', 0):5d} "
                     f"{entry['test_coverage_collapsed']:10.2f}%")
    lines += ["", "Undetected faults by reason (collapsed)"]
    for entry in report["undetected_reasons"][:20]:
        lines.append(f"  {entry['class']:3s} {entry['collapsed']:6d}  {entry['reason']}")
    lines += ["", "Run log"] + ["  " + line for line in run.log_lines]
    Path(path_text).write_text("\n".join(lines) + "\n")
    return report


def write_chains(run, path):
    model = run.model
    lines = [f"Scan chains of {model.top}", f"Netlist SHA-256 {model.sha256}", ""]
    lines.append(f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'clock':<6} {'domain':<10} {'length':>6}")
    for chain in model.chains:
        lines.append(f"{chain.index:>5}  {chain.scan_in:<12} {chain.scan_out:<13} {chain.clock:<6} "
                     f"{chain.domain:<10} {len(chain.flops):>6}")
    for chain in model.chains:
        lines += ["", f"chain {chain.index}: {chain.scan_in} -> {chain.scan_out}, {len(chain.flops)} cells, "
                      f"scan_in side first"]
        for position, flop in enumerate(chain.flops):
            lines.append(f"  {position:4d}  {flop.instance.name}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_all(run):
    out = Path(run.arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    run.pattern_data = write_patterns(run, out / "patterns.json")
    write_faults(run, out / "faults.tsv")
    write_chains(run, out / "chains.rpt")
    return write_report(run, out / "report.json", out / "report.txt")
