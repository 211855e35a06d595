#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patsim.py - serial simulation of the scan patterns on the netlist
# ----------------------------------------------------------------------------

import hashlib
import json
import os
import queue
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import stil
import stil_read

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402
import simcheck  # noqa: E402

NAME = "patsim"
TOP = "sesia_vec"
BENCH = "patsim_tb"
LIMIT = 20

# Bad netlist: two neighbouring cells of this chain change places.  Bad
# delays: the chain's last cell gets a clock-to-output delay longer than a
# shift cycle
BAD_CHAIN = 5
LATE_NS = 45.0

# A report of the models' timing checks names the check
TIMING_CHECK = re.compile(r"\$(setup|hold|setuphold|recovery|removal|recrem|width|period|skew)\b")


# ============================================================================
# Vector file
# ============================================================================

@dataclass
class Vectors:
    path: Path
    period: float = None
    strobe: float = None
    pulse: tuple = None
    cycles: int = None
    compares: int = None
    patterns: int = None
    shifts: int = None
    inputs: list = field(default_factory=list)
    pulsed: set = field(default_factory=set)
    outputs: list = field(default_factory=list)
    chains: list = field(default_factory=list)
    cells: dict = field(default_factory=dict)
    data_offset: int = None
    starts: list = field(default_factory=list)
    loads: list = field(default_factory=list)
    unloads: list = field(default_factory=list)


def read_vectors(path):
    """Header of a vector file, and the byte offset and cycle of every scan operation."""
    vectors = Vectors(Path(path))
    cycle = 0
    with open(path, "rb") as handle:
        first = handle.readline().decode()
        if first.strip() != f"# {stil_read.VECTOR_FORMAT}":
            raise ValueError(f"{path} is not a vector file of format {stil_read.VECTOR_FORMAT}")
        offset = len(first)
        for raw in handle:
            line = raw.decode()
            if line.startswith("#"):
                words = line[1:].split()
                if words[:1] == ["period"]:
                    vectors.period, vectors.strobe = float(words[1]), float(words[3])
                    vectors.pulse = (float(words[5]), float(words[6]))
                elif words[:1] == ["cycles"]:
                    figures = dict(zip(words[0::2], (int(word) for word in words[1::2])))
                    vectors.cycles, vectors.compares = figures["cycles"], figures["compares"]
                    vectors.patterns, vectors.shifts = figures["patterns"], figures["shifts"]
                elif words[:1] == ["operation"]:
                    vectors.loads.append(int(words[3]))
                    vectors.unloads.append(int(words[5]))
                elif words[:1] == ["input"]:
                    vectors.inputs.append(words[2])
                    if words[3] == "pulse":
                        vectors.pulsed.add(words[2])
                elif words[:1] == ["output"]:
                    vectors.outputs.append(words[2])
                elif words[:1] == ["chain"]:
                    vectors.chains.append((words[1], words[2], words[3], int(words[4])))
                elif words[:1] == ["cell"]:
                    vectors.cells[(words[1], int(words[2]))] = words[3]
            else:
                if vectors.data_offset is None:
                    vectors.data_offset = offset
                kind, operation, _, shift = line.split(" ", 4)[:4]
                if kind == "S" and shift == "0":
                    vectors.starts.append((int(operation), offset, cycle))
                cycle += 1
            offset += len(raw)
    if None in (vectors.period, vectors.cycles, vectors.data_offset) or cycle != vectors.cycles:
        raise ValueError(f"{path}: header incomplete or {cycle} data lines against {vectors.cycles}")
    if [operation for operation, _, _ in vectors.starts] != list(range(len(vectors.loads))):
        raise ValueError(f"{path}: scan operations out of order")
    return vectors


def operation_start(vectors, operation):
    """Byte offset and cycle of a scan operation."""
    return vectors.starts[operation][1:]


# ============================================================================
# Bench
# ============================================================================

def port_connections(names, vector, width):
    """Port name to connection: the bits of a bus concatenated from its highest index."""
    ports = {}
    for position, name in enumerate(names):
        match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, {})[bit] = f"{vector}[{width - 1 - position}]"
    connections = {}
    for base, bits in ports.items():
        if None in bits:
            if len(bits) != 1:
                raise ValueError(f"{base} is both a bus and a single bit")
            connections[base] = bits[None]
            continue
        if sorted(bits) != list(range(len(bits))):
            raise ValueError(f"bus {base} does not run from bit 0 without gaps")
        ordered = [bits[bit] for bit in sorted(bits, reverse=True)]
        rows = [", ".join(ordered[start:start + 8]) for start in range(0, len(ordered), 8)]
        connections[base] = "{" + ",\n".join(rows) + "}"
    return connections


def write_bench(vectors, path, sdf=None, delays="MAXIMUM"):
    inputs, outputs = len(vectors.inputs), len(vectors.outputs)
    pulsed = "".join("1" if name in vectors.pulsed else "0" for name in vectors.inputs)
    chain_index = {chain[2]: number for number, chain in enumerate(vectors.chains)}
    connections = port_connections(vectors.inputs, "applied", inputs)
    connections.update(port_connections(vectors.outputs, "observed", outputs))
    width = max(len(name) for name in connections)

    lines = [
        "// " + "-" * 76,
        f"// {path.name} - serial bench of the scan vectors",
        "// " + "-" * 76,
        f"module {BENCH};",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int      INPUTS  = {inputs};",
        f"  localparam int      OUTPUTS = {outputs};",
        f"  localparam int      CHAINS  = {len(vectors.chains)};",
        f"  localparam realtime STROBE  = {vectors.strobe:g}ns;",
        f"  localparam realtime RISE    = {vectors.pulse[0]:g}ns;",
        f"  localparam realtime FALL    = {vectors.pulse[1]:g}ns;",
        f"  localparam realtime PERIOD  = {vectors.period:g}ns;",
        f"  localparam bit [INPUTS-1:0] PULSED = {inputs}'b{pulsed};",
        "",
        "  // Column i of the file drives bit INPUTS-1-i and expects bit OUTPUTS-1-i",
        "  logic [INPUTS-1:0]  drive = '0;",
        "  logic               high  = 1'b0;",
        "  wire  [INPUTS-1:0]  applied = (drive & ~PULSED) | (drive & PULSED & {INPUTS{high}});",
        "  wire  [OUTPUTS-1:0] observed;",
        "",
        "  string port_name  [OUTPUTS];",
        "  int    port_chain [OUTPUTS];",
        "  int    chain_length [CHAINS];",
        "",
        f"  {TOP} dut (",
    ]
    margin = "\n" + " " * (width + 8)
    lines += [f"    .{name:<{width}} ({connection.replace(chr(10), margin)})," for name, connection in connections.items()]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", ""]
    if sdf:
        lines += ["  // Delays of one corner", f'  initial $sdf_annotate("{sdf}", dut, , , "{delays}");', ""]

    lines += ["  initial begin"]
    for position, name in enumerate(vectors.outputs):
        lines.append(f'    port_name[{position}] = "{name}"; port_chain[{position}] = {chain_index.get(name, -1)};')
    for number, chain in enumerate(vectors.chains):
        lines.append(f"    chain_length[{number}] = {chain[3]};")
    lines += ["  end", ""]

    lines += BENCH_BODY
    lines += ["", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


BENCH_BODY = r"""
  // Plusargs: vectors file, byte offset and number of the first cycle, cycles
  // to run, cycles at the start that are not compared, miscompares printed,
  // and whether the first miscompare ends the run
  string  path;
  int     handle;
  int     offset        = 0;
  int     first_cycle   = 0;
  int     cycles        = -1;
  int     blind         = 0;
  int     limit         = 20;
  int     stop_on_fail  = 0;
  longint compares      = 0;
  longint miscompares   = 0;
  int     cycle         = 0;
  int     printed       = 0;

  initial begin
    string               line;
    string               kind;
    int                  operation;
    int                  shift;
    int                  fields;
    logic [INPUTS-1:0]   next_drive;
    logic [OUTPUTS-1:0]  expected;
    bit   [OUTPUTS-1:0]  as_read;
    bit   [OUTPUTS-1:0]  inverted;
    bit   [OUTPUTS-1:0]  known;
    bit   [OUTPUTS-1:0]  same;
    bit   [OUTPUTS-1:0]  wrong;
    int                  pattern;
    int                  chain;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("PATSIM FAIL no +vectors file");
      $error("patsim_tb failed");
      $finish;
    end
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("first_cycle=%d", first_cycle));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("blind=%d", blind));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("stop_on_fail=%d", stop_on_fail));
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("PATSIM FAIL cannot open %s", path);
      $error("patsim_tb failed");
      $finish;
    end
    if (offset > 0) void'($fseek(handle, offset, 0));

    while (cycles < 0 || cycle < cycles) begin
      if ($fgets(line, handle) == 0) break;
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%s %d %d %d %b %b", kind, operation, pattern, shift, next_drive, expected);
      if (fields != 6) begin
        $display("PATSIM FAIL unreadable vector at cycle %0d: %s", first_cycle + cycle, line);
        miscompares++;
        break;
      end
      drive = next_drive;
      high  = 1'b0;
      #(STROBE);

      // Unknown expectations read as 0 both ways, so they drop out of the mask
      if (cycle >= blind) begin
        as_read  = expected;
        inverted = ~expected;
        known    = as_read | inverted;
        same     = observed ~^ expected;
        wrong    = known & ~same;
        compares += $countones(known);
        if (wrong != '0) begin
          for (int o = 0; o < OUTPUTS; o++) begin
            if (wrong[OUTPUTS - 1 - o]) begin
              miscompares++;
              if (printed < limit) begin
                printed++;
                chain = port_chain[o];
                if (kind == "S" && chain >= 0)
                  $display("PATSIM MISCOMPARE cycle %0d pattern %0d chain %0d cell %0d port %s expected %b got %b",
                           first_cycle + cycle, pattern, chain, chain_length[chain] - 1 - shift, port_name[o],
                           expected[OUTPUTS - 1 - o], observed[OUTPUTS - 1 - o]);
                else
                  $display("PATSIM MISCOMPARE cycle %0d pattern %0d port %s expected %b got %b",
                           first_cycle + cycle, pattern, port_name[o],
                           expected[OUTPUTS - 1 - o], observed[OUTPUTS - 1 - o]);
              end
            end
          end
        end
      end

      #(RISE - STROBE);
      high = 1'b1;
      #(FALL - RISE);
      high = 1'b0;
      #(PERIOD - FALL);
      cycle++;
      if (stop_on_fail != 0 && miscompares != 0) break;
    end

    $display("PATSIM SUMMARY cycles %0d compares %0d miscompares %0d", cycle, compares, miscompares);
    if (miscompares == 0) begin
      $display("PATSIM PASS");
    end else begin
      $display("PATSIM FAIL");
    end
    $display("PATSIM END");
    $finish;
  end
""".strip("\n").splitlines()


# ============================================================================
# Runs
# ============================================================================

@dataclass
class Piece:
    number: int
    offset: int
    first_cycle: int
    cycles: int
    blind: int
    log: Path = None
    status: int = None
    seconds: float = 0.0
    text: str = ""
    figures: dict = field(default_factory=dict)

    def finished(self):
        return "PATSIM END" in self.text and {"cycles", "compares", "miscompares"} <= set(self.figures)


def plan_pieces(vectors, count, last_pattern=None):
    """Pieces of about equal length, each starting at a scan operation that loads a pattern.

    A piece ends with the shift of the scan operation where the next one
    starts, which unloads its last pattern, and the next piece does not
    compare that shift again.  With a last pattern, the run ends with the
    scan operation that unloads it."""
    last = len(vectors.loads) - 1
    if last_pattern is not None:
        last = vectors.unloads.index(last_pattern)
    end_cycle = operation_start(vectors, last)[1] + vectors.shifts
    starts = [operation for operation in range(1, last) if vectors.loads[operation] >= 0]
    count = max(1, min(count, len(starts) + 1))
    bounds = [0]
    for number in range(1, count):
        target = end_cycle * number / count
        later = [operation for operation in starts if operation > bounds[-1]]
        if later:
            bounds.append(min(later, key=lambda operation: abs(operation_start(vectors, operation)[1] - target)))
    pieces = []
    for number, first in enumerate(bounds):
        offset, first_cycle = operation_start(vectors, first) if number else (vectors.data_offset, 0)
        stop = operation_start(vectors, bounds[number + 1])[1] + vectors.shifts if number + 1 < len(bounds) \
            else end_cycle
        pieces.append(Piece(number, offset, first_cycle, stop - first_cycle, vectors.shifts if number else 0))
    return pieces


def processors(text, jobs):
    """CPUs for the jobs: the list given (such as 0-3,8), else the first of those allowed."""
    allowed = sorted(os.sched_getaffinity(0))
    if not text:
        return allowed[:max(1, jobs)]
    chosen = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chosen += range(int(first), int(last or first) + 1)
    if not set(chosen) <= set(allowed) or len(chosen) < jobs:
        simcheck.fail_early(NAME, f"CPUs {text} are not {jobs} of the allowed {allowed}")
    return chosen[:jobs]


def pinned_pool(jobs, cpus):
    """Worker threads each bound to one CPU, which the simulations that they start inherit.

    The simulator compiles with threads of its own whatever its thread
    option says, so the jobs are held to their CPUs instead."""
    free = queue.Queue()
    for cpu in cpus:
        free.put(cpu)

    def bind():
        os.sched_setaffinity(0, {free.get()})

    return ThreadPoolExecutor(max_workers=len(cpus), initializer=bind)


def run_pieces(options, files, vectors, pieces, folder, jobs):
    def one(piece):
        piece.log = folder / f"piece_{piece.number}.log"
        plusargs = [f"+vectors={vectors.path.resolve()}", f"+offset={piece.offset}",
                    f"+first_cycle={piece.first_cycle}", f"+cycles={piece.cycles}", f"+blind={piece.blind}",
                    f"+limit={options.limit}"]
        piece.status, piece.seconds, piece.text = simcheck.simulate(options, files, BENCH, piece.log,
                                                                    plusargs=plusargs)
        piece.figures = simcheck.figures(piece.text, "PATSIM SUMMARY ")
        return piece

    with pinned_pool(jobs, processors(options.cpus, jobs)) as pool:
        return list(pool.map(one, pieces))


def compared_cycles(vectors, pieces):
    """Expected compares of the planned pieces counted from the file, and those of the fixed steps among them."""
    total = fixed = 0
    with open(vectors.path, "rb") as handle:
        for piece in pieces:
            handle.seek(piece.offset)
            count = 0
            while count < piece.cycles:
                line = handle.readline()
                if not line:
                    break
                if line.startswith(b"#"):
                    continue
                if count >= piece.blind:
                    words = line.split()
                    known = len(words[5]) - words[5].count(b"X")
                    total += known
                    fixed += known if words[2] == b"-1" else 0
                count += 1
    return total, fixed


def expectations(data):
    """Known values that the pattern set expects at the outputs and in the unloads."""
    return sum(len(bits) - bits.count("X") for pattern in data["patterns"]
               for bits in pattern["unload"] + [pattern["po"]])


def annotated(line, vectors):
    """A miscompare line with the instance of the cell that it reads."""
    match = re.search(r" chain (\d+) cell (-?\d+) ", line)
    if not match:
        return line
    chain = vectors.chains[int(match.group(1))][0]
    cell = vectors.cells.get((chain, int(match.group(2))), "outside the chain")
    return f"{line} ({cell})"


# ============================================================================
# Bad inputs
# ============================================================================

def flipped_patterns(data, path):
    """Pattern set with one known unload bit of a middle capture pattern flipped."""
    captures = [pattern for pattern in data["patterns"] if pattern["kind"] != "chain_test"]
    if not captures:
        simcheck.fail_early(NAME, "the pattern set has no capture pattern to flip a bit in")
    pattern = captures[len(captures) // 2]
    for n, bits in enumerate(pattern["unload"]):
        known = [i for i, value in enumerate(bits) if value != "X"]
        if known:
            position = known[len(known) // 2]
            value = "1" if bits[position] == "0" else "0"
            pattern["unload"][n] = bits[:position] + value + bits[position + 1:]
            path.write_text(json.dumps(data, indent=1, sort_keys=True) + "\n")
            return f"pattern {pattern['index']}, chain {n}, cell {position} expected {value}"
    simcheck.fail_early(NAME, "no known unload bit to flip")


def swapped_netlist(data, source, work):
    """Netlist copy in which two neighbouring cells of one chain change places in it."""
    cells = data["chains"][BAD_CHAIN]["cells"]
    middle = len(cells) // 2
    first, second, after = cells[middle], cells[middle + 1], cells[middle + 2]
    design = netlist.Netlist(source)
    instances = {instance.name: instance for instance in design.top(TOP).instances}
    for name in (first, second, after):
        if name not in instances or "SCD" not in instances[name].pins:
            simcheck.fail_early(NAME, f"chain cell {name} is not a scan flop of the netlist")

    # before -> first -> second -> after becomes before -> second -> first -> after
    into_first = instances[first].pins["SCD"][0]
    into_second = instances[second].pins["SCD"][0]
    into_after = instances[after].pins["SCD"][0]
    text = design.with_pins({(second, "SCD"): netlist.escape(into_first),
                             (first, "SCD"): netlist.escape(into_after),
                             (after, "SCD"): netlist.escape(into_second)})
    path = work / "bad" / "swapped.v"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    simcheck.write_patch(source, path, work / "bad" / "swapped.patch")
    return path, f"cells {middle} and {middle + 1} of chain {BAD_CHAIN} ({first}, {second}) swapped"


def late_sdf(data, source, work):
    """Delays with the last cell of one chain switching after the next strobe."""
    cell = data["chains"][BAD_CHAIN]["cells"][-1]
    escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", cell)
    text = source.read_text()
    block = re.search(r"\(INSTANCE " + re.escape(escaped) + r"\)(.*?)\(CELL\b", text, re.S)
    if not block:
        simcheck.fail_early(NAME, f"{cell} has no delays in {source}")
    body = block.group(1)
    late = re.sub(r"(\(IOPATH CLK Q) \([^)]*\) \([^)]*\)\)", rf"\1 ({LATE_NS:g}::{LATE_NS:g}) ({LATE_NS:g}::{LATE_NS:g}))",
                  body)
    if late == body:
        simcheck.fail_early(NAME, f"{cell} has no clock-to-output delay in {source}")
    path = work / "bad" / f"late_{source.name}"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text[:block.start(1)] + late + text[block.end(1):])
    return path, f"clock-to-output delay of {cell}, the last cell of chain {BAD_CHAIN}, set to {LATE_NS:g} ns"


# ============================================================================
# Main
# ============================================================================

def prepare(options):
    """The pattern set, held to the netlist that it was generated for."""
    try:
        data = stil.read_pattern_set(options.patterns)
    except stil.PatternError as error:
        simcheck.fail_early(NAME, str(error))
    if not options.netlist.exists():
        simcheck.fail_early(NAME, f"{options.netlist} does not exist")
    digest = hashlib.sha256(options.netlist.read_bytes()).hexdigest()
    if digest != data["netlist_sha256"]:
        simcheck.fail_early(NAME, f"{options.patterns} was generated for another netlist than {options.netlist}")
    return data


def read_back(stil_path, patterns_path, vectors_path):
    """The STIL view read back, compared with the pattern set and written as cycle vectors."""
    try:
        data = stil.read_pattern_set(patterns_path)
        design, expander, cycles = stil_read.read_stil(stil_path)
        differences = stil_read.compare(data, design, expander, cycles)
    except (stil_read.StilError, stil.PatternError) as error:
        simcheck.fail_early(NAME, f"{stil_path}: {error}")
    if differences:
        simcheck.fail_early(NAME, f"{stil_path} differs from {patterns_path}: {differences[0]}")
    stil_read.write_vectors(vectors_path, design, expander, cycles, stil_path.name)
    try:
        return read_vectors(vectors_path)
    except ValueError as error:
        simcheck.fail_early(NAME, str(error))


def main():
    parser = simcheck.arguments("Serial simulation of the scan patterns on the netlist.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--patterns", type=Path, required=True, help="patterns.json of the ATPG")
    parser.add_argument("--stil", type=Path, required=True, help="STIL view written from the patterns")
    parser.add_argument("--pieces", type=int, default=1, help="parallel pieces of the pattern set")
    parser.add_argument("--jobs", type=int, default=1, help="pieces run at once, each on a CPU of its own")
    parser.add_argument("--cpus", help="CPUs of the jobs, such as 0-3 (default: the first allowed)")
    parser.add_argument("--limit", type=int, default=LIMIT, help="miscompares printed")
    parser.add_argument("--last-pattern", type=int, help="last pattern run, with its unload")
    parser.add_argument("--sdf", type=Path, help="delays of one corner, annotated with the models' timing")
    parser.add_argument("--sdf-delays", choices=("MINIMUM", "MAXIMUM"), default="MAXIMUM",
                        help="column of the delay triples that is annotated")
    parser.add_argument("--bad-kind", choices=("flip", "swap", "late"), default="flip",
                        help="bad input: a flipped expected bit, two chain cells swapped in the netlist, or "
                             "one late cell in the delays")
    options = parser.parse_args()
    work = options.work
    work.mkdir(parents=True, exist_ok=True)
    data = prepare(options)

    # Runs with delays have a folder for each corner, and bad runs their own
    details = []
    run = "sdf_" + options.sdf.stem if options.sdf else "good"
    folder = work / ("bad" if run == "good" else f"bad_{run}") if options.bad else work / run
    stil_path, patterns_path, simulated = options.stil, options.patterns, options.netlist
    if options.bad and options.bad_kind == "flip":
        patterns_path = work / "bad" / "patterns_flipped.json"
        patterns_path.parent.mkdir(parents=True, exist_ok=True)
        details.append(f"bad input: {patterns_path}, " + flipped_patterns(data, patterns_path))
        stil_path = work / "bad" / "flipped.stil"
        stil_path.write_text(stil.write_stil(stil.read_pattern_set(patterns_path), patterns_path.name))
    elif options.bad and options.bad_kind == "swap":
        simulated, note = swapped_netlist(data, options.netlist, work)
        details.append(f"bad input: {simulated}, {note}")
    elif options.bad:
        if not options.sdf or not options.sdf.exists():
            simcheck.fail_early(NAME, "late delays are a bad input of a run with delays")
        options.sdf, note = late_sdf(data, options.sdf, work)
        details.append(f"bad input: {options.sdf}, {note}")

    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    vectors = read_back(stil_path, patterns_path, folder / "vectors.txt")
    read_seconds = time.monotonic() - start

    bench = folder / f"{BENCH}.sv"
    sdf = options.sdf.resolve() if options.sdf else None
    if sdf and not sdf.exists():
        simcheck.fail_early(NAME, f"{options.sdf} does not exist")
    try:
        write_bench(vectors, bench, sdf, options.sdf_delays)
    except ValueError as error:
        simcheck.fail_early(NAME, str(error))
    if sdf:
        options.sim_untimed = ""
    files = simcheck.write_file_list(options, folder / "files.f", [simulated, bench])

    pieces = plan_pieces(vectors, options.pieces, options.last_pattern)
    wanted, fixed = compared_cycles(vectors, pieces)
    if options.last_pattern is None:
        known = expectations(stil.read_pattern_set(patterns_path))
        if not known + fixed == wanted == vectors.compares:
            simcheck.fail_early(NAME, f"{vectors.path} compares {wanted} outputs ({vectors.compares} in its header), "
                                      f"the pattern set expects {known} and the fixed steps {fixed}")
    start = time.monotonic()
    pieces = run_pieces(options, files, vectors, pieces, folder, options.jobs)
    seconds = time.monotonic() - start

    cycles = sum(piece.figures.get("cycles", 0) for piece in pieces)
    compares = sum(piece.figures.get("compares", 0) for piece in pieces)
    miscompares = sum(piece.figures.get("miscompares", 0) for piece in pieces)
    simulated_seconds = sum(piece.seconds for piece in pieces)
    finished = all(piece.finished() and piece.status == 0 for piece in pieces)
    for piece in pieces:
        details.append(f"piece {piece.number}: cycles {piece.first_cycle} to {piece.first_cycle + piece.cycles - 1}, "
                       f"{piece.figures.get('compares', '?')} compares, {piece.figures.get('miscompares', '?')} "
                       f"miscompares, {piece.seconds:.1f} s, exit {piece.status}, log {piece.log}")
        if not piece.finished():
            details.append(f"piece {piece.number} did not finish: "
                           + " | ".join(piece.text.strip().splitlines()[-3:]))
    shown = [line for piece in pieces for line in simcheck.bench_lines(piece.text, "PATSIM MISCOMPARE ")]
    failures = [line for piece in pieces for line in simcheck.bench_lines(piece.text, "PATSIM FAIL ")]
    details += failures[:4]
    details += [annotated(line, vectors) for line in shown[:options.limit]]
    violations = 0
    if options.sdf:
        checks = [line for piece in pieces for line in piece.text.splitlines() if TIMING_CHECK.search(line)]
        violations = len(checks)
        details += checks[:4]
        details.append(f"lines naming a timing check in the logs: {violations}")

    passed = finished and miscompares == 0 and compares == wanted and cycles == sum(p.cycles for p in pieces) \
        and violations == 0
    rate = cycles / seconds if seconds else 0
    summary = (f"{len(pieces)} pieces, {cycles} cycles, {compares} compares of {wanted} expected "
               f"({fixed} in the fixed steps), "
               f"{miscompares} miscompares; reading {read_seconds:.1f} s, simulation {seconds:.1f} s, "
               f"{rate:.0f} cycles/s ({simulated_seconds:.1f} s in all pieces)")
    for line in details:
        print(f"  {line}")
    print(f"PATSIM {'PASS' if passed else 'FAIL'} {summary}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
