#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stil.py - STIL and chain views of the scan patterns
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

FORMAT = "sesia-vec-patterns 1"
CHAINS = 24

# Waveform table, in ns
PERIOD = 40
STROBE = 15
PULSE = (20, 30)

TABLE = "_default_WFT_"
BURST = "_burst_"
PATTERN = "_pattern_"
SETUP_CYCLES = 4
LINE = 96
STROBES = str.maketrans("01X", "LHX")


# Pattern kinds in the order of the set, with the constants of their shift
# and of their capture cycle (None: no capture)
KINDS = {"chain_test":        ("shift", None),
         "random":            ("shift", "capture"),
         "deterministic":     ("shift", "capture"),
         "reset":             ("shift", "reset"),
         "iso_chain_test":    ("iso_shift", None),
         "iso_random":        ("iso_shift", "iso_capture"),
         "iso_deterministic": ("iso_shift", "iso_capture")}


class PatternError(Exception):
    pass


# ============================================================================
# Pattern set
# ============================================================================

def read_pattern_set(path):
    """patterns.json, checked for everything that the views and benches rely on."""
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise PatternError(f"{path}: {error}")
    if data.get("format") != FORMAT:
        raise PatternError(f"{path}: format {data.get('format')!r}, expected {FORMAT!r}")
    inputs = data.get("inputs", [])
    outputs = data.get("outputs", [])
    clocks = data.get("clocks", [])
    if not inputs or not outputs or len(set(inputs)) != len(inputs) or len(set(outputs)) != len(outputs):
        raise PatternError(f"{path}: inputs or outputs missing or repeated")
    missing = [clock for clock in clocks if clock not in inputs]
    if not clocks or missing:
        raise PatternError(f"{path}: clocks {clocks} not all among the inputs")
    kinds = {pattern.get("kind") for pattern in data.get("patterns", [])}
    modes = {"shift", "capture"} | {mode for kind in kinds if kind in KINDS for mode in KINDS[kind] if mode}
    for mode in sorted(modes):
        constants = data.get("constants", {}).get(mode)
        if not constants or any(name not in inputs or value not in "01" or len(value) != 1
                                for name, value in constants.items()):
            raise PatternError(f"{path}: {mode} constants {constants} are not input values")

    chains = data.get("chains", [])
    if [chain.get("index") for chain in chains] != list(range(CHAINS)):
        raise PatternError(f"{path}: expected chains 0 to {CHAINS - 1} in order")
    for chain in chains:
        n = chain["index"]
        if chain["scan_in"] not in inputs or chain["scan_out"] not in outputs:
            raise PatternError(f"{path}: chain {n} ports {chain['scan_in']}, {chain['scan_out']} are not ports")
        if chain["clock"] not in clocks:
            raise PatternError(f"{path}: chain {n} clock {chain['clock']} is not a clock")
        if chain["length"] != len(chain["cells"]) or chain["length"] < 1:
            raise PatternError(f"{path}: chain {n} length {chain['length']} against {len(chain['cells'])} cells")
        if chain.get("inverting"):
            raise PatternError(f"{path}: chain {n} is inverting, which the views do not describe")
    cells = [cell for chain in chains for cell in chain["cells"]]
    if len(set(cells)) != len(cells):
        raise PatternError(f"{path}: a cell is in two chains or twice in one")

    patterns = data.get("patterns", [])
    if not patterns or patterns[0].get("kind") != "chain_test":
        raise PatternError(f"{path}: the set does not begin with a chain test")
    lengths = [chain["length"] for chain in chains]
    order = list(KINDS)
    rank = 0
    for position, pattern in enumerate(patterns):
        where = f"{path}: pattern {position}"
        if pattern.get("index") != position:
            raise PatternError(f"{where} has index {pattern.get('index')}")
        kind = pattern.get("kind")
        if kind not in KINDS:
            raise PatternError(f"{where} has kind {kind!r}")
        if order.index(kind) < rank:
            raise PatternError(f"{where}: {kind} after {order[rank]}")
        rank = order.index(kind)
        load, unload = pattern.get("load", []), pattern.get("unload", [])
        if [len(bits) for bits in load] != lengths or [len(bits) for bits in unload] != lengths:
            raise PatternError(f"{where}: load or unload lengths differ from the chains")
        if any(set(bits) - set("01") for bits in load) or any(set(bits) - set("01X") for bits in unload):
            raise PatternError(f"{where}: load takes 0 and 1, unload 0, 1 and X")
        capture = KINDS[kind][1]
        if capture is None:
            unloads_load = all(seen in (value, "X") for bits, known in zip(load, unload)
                               for value, seen in zip(bits, known))
            if pattern["pi"] or pattern["po"] or not unloads_load:
                raise PatternError(f"{where}: a chain test has no capture and unloads its load")
            continue
        pi, po = pattern.get("pi", ""), pattern.get("po", "")
        if len(pi) != len(inputs) or len(po) != len(outputs) or set(po) - set("01X"):
            raise PatternError(f"{where}: pi or po does not match the ports")

        # Clocks pulse in capture and stay low in the reset cycle
        constants = data["constants"][capture]
        for name, value in zip(inputs, pi):
            allowed = ("0" if kind == "reset" else "P") if name in clocks else "01"
            if value not in allowed:
                raise PatternError(f"{where}: {name} is {value!r} in its {capture} cycle")
            if name in constants and value != constants[name]:
                raise PatternError(f"{where}: {name} is {value} against the {capture} constant")
    return data


def isolated(pattern):
    return pattern is not None and KINDS[pattern["kind"]][0] == "iso_shift"


def shift_count(data):
    return max(chain["length"] for chain in data["chains"])


def shift_values(data, mode="shift"):
    """Every input in shift: its constant, else 0, clocks low."""
    constants = data["constants"][mode]
    return "".join(constants.get(name, "0") for name in data["inputs"])


# ============================================================================
# STIL text
# ============================================================================

def expected(values):
    """Expected output values as the strobe WFCs."""
    return values.translate(STROBES)


def quoted(name):
    if '"' in name:
        raise PatternError(f"name {name} holds a quote")
    return f'"{name}"'


def compact(values):
    """Runs of one character written with the repeat operator."""
    parts = [""]
    position = 0
    while position < len(values):
        end = position
        while end < len(values) and values[end] == values[position]:
            end += 1
        run = end - position
        if run > 8:
            parts += [f"\\r{run} {values[position]}", ""]
        else:
            parts[-1] += values[position] * run
        position = end
    return " ".join(part for part in parts if part)


def assignment(name, values, indent):
    """name=values; with long data broken over lines."""
    text = compact(values)
    head = f"{indent}{quoted(name)}="
    if len(head) + len(text) < LINE:
        return [f"{head}{text};"]

    # A repeat keeps its count and character on one line
    pieces = []
    for word in text.split(" "):
        if pieces and pieces[-1].startswith("\\r") and " " not in pieces[-1]:
            pieces[-1] += " " + word
        else:
            pieces += [word[start:start + LINE] for start in range(0, len(word), LINE)]
    lines = [head, f"{indent}   "]
    for piece in pieces:
        if len(lines[-1]) + len(piece) > len(indent) + 4 + LINE:
            lines.append(f"{indent}   ")
        lines[-1] += " " + piece
    lines[-1] += ";"
    return lines


def group(names):
    return " + ".join(quoted(name) for name in names)


def scan_data(data, load, unload, fill="0"):
    """Per chain the scan-in and scan-out strings over the shift count.

    Padding goes first on scan-in, so that the load ends in every chain at
    once, and last on scan-out, where the cell nearest the port comes out
    first.  Without a load every chain is filled with one value."""
    count = shift_count(data)
    inputs, outputs = {}, {}
    for chain in data["chains"]:
        n = chain["index"]
        pad = count - chain["length"]
        inputs[chain["scan_in"]] = fill * pad + (load[n][::-1] if load else fill * chain["length"])
        outputs[chain["scan_out"]] = expected(unload[n][::-1] if unload else "X" * chain["length"]) + "X" * pad
    return inputs, outputs


def write_stil(data, source):
    inputs, outputs, clocks = data["inputs"], data["outputs"], data["clocks"]
    chains = data["chains"]
    scan_in = [chain["scan_in"] for chain in chains]
    scan_out = [chain["scan_out"] for chain in chains]
    lines = ["STIL 1.0;", ""]

    lines += ["Header {",
              '    Title "sesia_vec scan patterns";',
              f'    Source "{source}";',
              f"    Ann {{* netlist sha256 {data['netlist_sha256']} *}}",
              "}", ""]

    lines.append("Signals {")
    lines += [f"    {quoted(name)} In;" for name in inputs]
    lines += [f"    {quoted(name)} Out;" for name in outputs]
    lines += ["}", ""]

    lines.append("SignalGroups {")
    for name, members in (("_pi", inputs), ("_po", outputs), ("_si", scan_in), ("_so", scan_out)):
        lines.append(f"    {quoted(name)} = '{group(members)}';")
    lines += ["}", ""]

    lines.append("ScanStructures {")
    for chain in chains:
        lines += [f"    ScanChain {quoted('chain' + str(chain['index']))} {{",
                  f"        ScanLength {chain['length']};",
                  f"        ScanIn {quoted(chain['scan_in'])};",
                  f"        ScanOut {quoted(chain['scan_out'])};",
                  "        ScanInversion 0;",
                  "        ScanCells"]
        lines += [f"            {quoted(cell)}" for cell in chain["cells"]]
        lines[-1] += ";"
        lines += [f"        ScanMasterClock {quoted(chain['clock'])};", "    }"]
    lines += ["}", ""]

    # Inputs change at 0 ns, outputs are strobed at 15 ns and the clocks
    # pulse from 20 to 30 ns
    lines += ["Timing {",
              f"    WaveformTable {quoted(TABLE)} {{",
              f"        Period '{PERIOD}ns';",
              "        Waveforms {",
              f"            {quoted('_pi')} {{ 01 {{ '0ns' D/U; }} }}"]
    lines += [f"            {quoted(clock)} {{ P {{ '0ns' D; '{PULSE[0]}ns' U; '{PULSE[1]}ns' D; }} }}"
              for clock in clocks]
    lines += [f"            {quoted('_po')} {{ LHX {{ '0ns' X; '{STROBE}ns' L/H/X; }} }}",
              "        }", "    }", "}", ""]

    lines += [f"PatternBurst {quoted(BURST)} {{", f"    PatList {{ {quoted(PATTERN)}; }}", "}", "",
              f"PatternExec {{ PatternBurst {quoted(BURST)}; }}", ""]

    # Scan procedures, one for each set's shift constants
    count = len(chains)
    iso = any(isolated(pattern) for pattern in data["patterns"])
    resets = any(pattern["kind"] == "reset" for pattern in data["patterns"])
    lines.append("Procedures {")
    for name, mode in (("load_unload", "shift"), ("iso_load_unload", "iso_shift")):
        if mode == "iso_shift" and not iso:
            continue
        lines += [f"    {quoted(name)} {{",
                  f"        W {quoted(TABLE)};",
                  "        C {"]
        lines += assignment("_pi", shift_values(data, mode), " " * 12)
        lines += assignment("_po", "X" * len(outputs), " " * 12)
        lines += ["        }",
                  f"        Shift {{ V {{ {quoted('_si')}=\\r{count} #; {quoted('_so')}=\\r{count} #; "
                  + " ".join(f"{quoted(clock)}=P;" for clock in clocks) + " } }",
                  "    }"]
    lines += [f"    {quoted('capture')} {{",
              f"        W {quoted(TABLE)};",
              f"        V {{ {quoted('_pi')}=\\r{len(inputs)} #; {quoted('_po')}=\\r{len(outputs)} #; }}",
              "    }"]

    # The reset cycle runs with the clocks stopped, and a cycle with the
    # shift constants lets the resets recover before the unload
    if resets:
        lines += [f"    {quoted('reset')} {{",
                  f"        W {quoted(TABLE)};",
                  f"        V {{ {quoted('_pi')}=\\r{len(inputs)} #; {quoted('_po')}=\\r{len(outputs)} #; }}",
                  "        V {"]
        lines += assignment("_pi", shift_values(data), " " * 12)
        lines += assignment("_po", "X" * len(outputs), " " * 12)
        lines += ["        }", "    }"]
    lines += ["}", ""]

    lines += ["MacroDefs {"]
    # Scan entry from a reset: the asynchronous resets act with the clocks
    # stopped and scan_mode low, and scan_mode then holds them off, so the
    # chain test starts from the reset state that the generator assumes
    stopped = {clock: "0" for clock in clocks}
    reset = dict(data["constants"]["shift"], scan_mode="0", scan_en="0", rst_n="0", tx_rst_n="0", **stopped)
    entry = dict(data["constants"]["shift"], rst_n="0", tx_rst_n="0", **stopped)
    released = dict(data["constants"]["shift"], **stopped)
    lines += macro("test_setup", data, [reset] * SETUP_CYCLES + [entry, released], "0" * len(inputs))

    # Isolation-hold screen: with the chains full of ones, pc_iso_en is high
    # across one clk edge and low before the next, and the canceller's scan
    # outputs must read 0 until that next edge releases the hold
    ones = "".join("1" if name in scan_in else value for name, value in zip(inputs, shift_values(data)))
    pulse = {clock: "P" for clock in clocks}
    held = {"_so": "".join("L" if chain["domain"] == "switched" else "H" for chain in chains)}
    released = {"_so": "H" * len(chains)}
    screen = [dict(pulse, pc_iso_en="1", **held), dict(pulse, pc_iso_en="0", **held), dict(pulse, **released)]
    lines += macro("hold_screen", data, screen, ones)

    # Scan exit and entry of the isolated set, with the clocks stopped
    if iso:
        exit_values = dict(data["constants"]["shift"], scan_mode="0")
        entry = [exit_values, dict(exit_values, pc_iso_en="1"), dict(data["constants"]["iso_shift"])]
        lines += macro("iso_entry", data, entry, shift_values(data))
    lines += ["}", ""]

    lines += [f"Pattern {quoted(PATTERN)} {{",
              f"    W {quoted(TABLE)};",
              f"    {quoted('setup')}: Macro {quoted('test_setup')};"]

    def scan(label, pattern, unloaded, fill="0"):
        procedure = "iso_load_unload" if isolated(pattern or unloaded) else "load_unload"
        scan_inputs, scan_outputs = scan_data(data, pattern["load"] if pattern else None,
                                              unloaded["unload"] if unloaded else None, fill)
        if pattern:
            lines.append(f"    Ann {{* pattern {pattern['index']} {pattern['kind']} *}}")
        lines.append(f"    {quoted(label)}: Call {quoted(procedure)} {{")
        for name in scan_out:
            lines.extend(assignment(name, scan_outputs[name], " " * 8))
        for name in scan_in:
            lines.extend(assignment(name, scan_inputs[name], " " * 8))
        lines.append("    }")

    previous = None
    entered = False
    for pattern in data["patterns"]:
        if isolated(pattern) and not entered:
            if previous:
                scan("end of the main set", None, previous)
            lines.append(f"    {quoted('isolated set')}: Macro {quoted('iso_entry')};")
            previous = None
            entered = True
        scan(f"pattern {pattern['index']}", pattern, previous)
        capture = KINDS[pattern["kind"]][1]
        if capture:
            lines.append(f"    Call {quoted('reset' if capture == 'reset' else 'capture')} {{")
            lines += assignment("_pi", pattern["pi"], " " * 8)
            lines += assignment("_po", expected(pattern["po"]), " " * 8)
            lines.append("    }")
        previous = pattern
        if pattern["index"] == 0:
            scan("screen fill", None, pattern, "1")
            lines.append(f"    {quoted('screen')}: Macro {quoted('hold_screen')};")
            previous = None
    if previous:
        scan("end", None, previous)
    lines += ["}"]
    return "\n".join(lines) + "\n"


def macro(name, data, vectors, inputs):
    """A macro of fixed cycles: all inputs set, no output strobed, then one V per cycle."""
    lines = [f"    {quoted(name)} {{",
             f"        W {quoted(TABLE)};",
             "        C {"]
    lines += assignment("_pi", inputs, " " * 12)
    lines += assignment("_po", "X" * len(data["outputs"]), " " * 12)
    lines.append("        }")
    for values in vectors:
        lines.append("        V { " + " ".join(f"{quoted(signal)}={value};" for signal, value in values.items()) + " }")
    lines.append("    }")
    return lines


# ============================================================================
# Chain description
# ============================================================================

def write_chains(data, source):
    lines = [f"# Scan chains of {data['design']}, from {source}",
             f"# netlist sha256 {data['netlist_sha256']}",
             f"# {len(data['chains'])} chains, {sum(chain['length'] for chain in data['chains'])} cells, "
             f"{shift_count(data)} shift cycles per load",
             "",
             f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'clock':<6} {'domain':<10} {'length':>6}"]
    for chain in data["chains"]:
        lines.append(f"{chain['index']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['clock']:<6} "
                     f"{chain['domain']:<10} {chain['length']:>6}")
    for chain in data["chains"]:
        lines += ["", f"chain {chain['index']} cells, from {chain['scan_in']} to {chain['scan_out']}"]
        lines += [f"{position:>5}  {cell}" for position, cell in enumerate(chain["cells"])]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the STIL view and chain description of a pattern set.")
    parser.add_argument("--patterns", type=Path, required=True, help="patterns.json of the ATPG")
    parser.add_argument("--stil", type=Path, required=True, help="STIL file to write")
    parser.add_argument("--chains", type=Path, help="chain description to write")
    options = parser.parse_args()
    try:
        data = read_pattern_set(options.patterns)
        text = write_stil(data, options.patterns.name)
    except PatternError as error:
        print(f"stil: FAIL {error}")
        return 1
    options.stil.parent.mkdir(parents=True, exist_ok=True)
    options.stil.write_text(text)
    written = [str(options.stil)]
    if options.chains:
        options.chains.write_text(write_chains(data, options.patterns.name))
        written.append(str(options.chains))
    kinds = {}
    for pattern in data["patterns"]:
        kinds[pattern["kind"]] = kinds.get(pattern["kind"], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"stil: wrote {' and '.join(written)}: {len(data['patterns'])} patterns ({summary}), "
          f"{shift_count(data)} shifts per load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
