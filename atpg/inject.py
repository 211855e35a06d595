#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# inject.py - stuck-at faults injected into the netlist and simulated
# ----------------------------------------------------------------------------

import csv
import random
import re
import sys
import time
from collections import Counter, defaultdict
from dataclasses import dataclass
from pathlib import Path

import patsim

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402
import simcheck  # noqa: E402

NAME = "inject"
TOP = "sesia_vec"
COLUMNS = ["site", "value", "class", "representative", "pattern", "unit"]
COUNT = 200
DRAW_SEED = 1
SELECT = "fault"


@dataclass
class Fault:
    site: str
    value: str
    unit: str
    pattern: int
    cell: str = "port"
    domain: str = None
    number: int = None
    seconds: float = 0.0
    status: int = None
    figures: dict = None
    text: str = ""
    log: Path = None

    def label(self):
        return f"{self.site} stuck-at {self.value}"


# ============================================================================
# Fault list and draw
# ============================================================================

def read_faults(path):
    """Every line of faults.tsv, checked against the column names."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        simcheck.fail_early(NAME, str(error))
    if not rows or rows[0] != COLUMNS:
        simcheck.fail_early(NAME, f"{path}: header {rows[0] if rows else 'missing'}, expected {COLUMNS}")
    faults = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS) or row[1] not in ("0", "1"):
            simcheck.fail_early(NAME, f"{path}, line {number}: unreadable {row}")
        faults.append(dict(zip(COLUMNS, row)))
    return faults


def cell_type(cell):
    """Kit cell without its drive strength (sg13g2_nand2_1 is sg13g2_nand2)."""
    return re.sub(r"_\d+$", "", cell)


def domains(rows, data):
    """Clock of every unit: the clock of the chain cells that the unit's faults sit on."""
    chain_clock = {cell: chain["clock"] for chain in data["chains"] for cell in chain["cells"]}
    votes = defaultdict(Counter)
    for row in rows:
        instance = row["site"].rsplit("/", 1)[0]
        if "/" in row["site"] and instance in chain_clock:
            votes[row["unit"]][chain_clock[instance]] += 1
    return chain_clock, {unit: counter.most_common(1)[0][0] for unit, counter in votes.items()}


def draw(faults, count, seed):
    """Round robin over clock domains, then units, then cell types, each in a seeded order."""
    rng = random.Random(seed)
    groups = defaultdict(list)
    for fault in sorted(faults, key=lambda item: (item.site, item.value)):
        groups[(fault.domain, fault.unit, fault.cell)].append(fault)
    for members in groups.values():
        rng.shuffle(members)
    plan = {}
    for domain in sorted({key[0] for key in groups}):
        units = sorted({key[1] for key in groups if key[0] == domain})
        rng.shuffle(units)
        plan[domain] = []
        for unit in units:
            cells = sorted({key[2] for key in groups if key[:2] == (domain, unit)})
            rng.shuffle(cells)
            plan[domain].append([unit, cells, 0])

    drawn = []
    turns = Counter()
    while len(drawn) < count and any(plan.values()):
        for domain, units in sorted(plan.items()):
            if not units or len(drawn) >= count:
                continue
            entry = units[turns[domain] % len(units)]
            turns[domain] += 1
            unit, cells, turn = entry
            cell = cells[turn % len(cells)]
            entry[2] += 1
            members = groups[(domain, unit, cell)]
            drawn.append(members.pop())
            if not members:
                cells.remove(cell)
            if not cells:
                units.remove(entry)
    return drawn


# ============================================================================
# Netlist with selectable faults
# ============================================================================

def source_text(design, items):
    """The connection as written, escapes kept."""
    return design.text[items[0][2]:items[-1][3]].strip()


def single_bit(connection):
    return bool(connection) and not connection.startswith("{")


def injected_netlist(design, faults, outputs, path):
    """Netlist copy in which fault K is on while the selector equals K.

    An input pin gets a private net, fi_net_K = (fault == K) ? VALUE : net.
    An output pin or input port drives a private net, and the net that it
    drove takes that net through the same selection, so every load sees the
    stuck value.  Faults that share a pin are chained in their order."""
    module = design.top(TOP)
    instances = {instance.name: instance for instance in module.instances}
    drivers, loads = design.loads_and_drivers(module, outputs)
    ports = module_ports(design)
    inputs_of = defaultdict(list)
    drives_of = defaultdict(list)
    skipped = []
    for fault in faults:
        if "/" in fault.site:
            name, pin = fault.site.rsplit("/", 1)
            instance = instances.get(name)
            if instance is None or pin not in instance.pins or not single_bit(instance.pins[pin][0]):
                skipped.append((fault, "pin not found as a single-bit connection"))
                continue
            if pin in outputs.get(instance.cell, ()):
                drives_of[(name, pin)].append(fault)
            else:
                inputs_of[(name, pin)].append(fault)
        elif ports.get(fault.site) == "input":
            fanout = loads.get(fault.site, [])
            if not fanout or any(instance.pins[pin][0] != fault.site for instance, pin in fanout):
                # A port bit inside a bus connection cannot be given its own net
                skipped.append((fault, "input port without single-bit loads"))
                continue
            for instance, pin in fanout:
                inputs_of[(instance.name, pin)].append(fault)
        elif ports.get(fault.site) == "output":
            sources = drivers.get(fault.site, [])
            if len(sources) != 1 or sources[0][0].pins[sources[0][1]][0] != fault.site:
                skipped.append((fault, "output port without one driving pin"))
                continue
            drives_of[(sources[0][0].name, sources[0][1])].append(fault)
        else:
            skipped.append((fault, "neither a cell pin nor a port"))

    # Nets are declared after the header, since the instances name them, and
    # the selections go at the end, after every net that they read
    edits = []
    declarations = [f"  int {SELECT} = 0;",
                    f'  initial void\'($value$plusargs("{SELECT}=%d", {SELECT}));']
    selections = []
    for (name, pin), chained in sorted(inputs_of.items()):
        items = instances[name].pins[pin][1]
        current = source_text(design, items)
        for fault in chained:
            net = f"fi_net_{fault.number}_{len(declarations)}"
            declarations.append(f"  wire {net};")
            selections.append(f"  assign {net} = ({SELECT} == {fault.number}) ? 1'b{fault.value} : {current} ;")
            current = net
        edits.append((items[0][2], items[-1][3], current))
    for (name, pin), chained in sorted(drives_of.items()):
        items = instances[name].pins[pin][1]
        current = source_text(design, items)
        for fault in chained:
            net = f"fi_net_{fault.number}_{len(declarations)}"
            declarations.append(f"  wire {net};")
            selections.append(f"  assign {current} = ({SELECT} == {fault.number}) ? 1'b{fault.value} : {net};")
            current = net
        edits.append((items[0][2], items[-1][3], current))

    text = design.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    text = design.with_declaration(text, TOP, "  // Selectable stuck-at faults\n" + "\n".join(declarations))
    header = re.search(r"^\s*module\s+" + TOP + r"\b", text, re.M)
    end = text.index("endmodule", header.end())
    text = text[:end] + "\n".join(selections) + "\n" + text[end:]
    path.write_text(text)
    return skipped


def module_ports(design):
    """Direction of every port bit of the top."""
    header = re.search(r"^\s*module\s+" + TOP + r"\s*\((.*?)\);(.*?)endmodule", design.text, re.S | re.M)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", header.group(2),
                             re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# ============================================================================
# Main
# ============================================================================

def main():
    parser = simcheck.arguments("Stuck-at faults of class DT injected into the netlist, each of which the "
                                "patterns must detect.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--patterns", type=Path, required=True, help="patterns.json of the ATPG")
    parser.add_argument("--stil", type=Path, required=True, help="STIL view written from the patterns")
    parser.add_argument("--faults", type=Path, required=True, help="faults.tsv of the ATPG")
    parser.add_argument("--count", type=int, default=COUNT, help="faults drawn")
    parser.add_argument("--draw-seed", type=int, default=DRAW_SEED)
    parser.add_argument("--jobs", type=int, default=1, help="simulations at once, each on a CPU of its own")
    parser.add_argument("--cpus", help="CPUs of the jobs, such as 0-5 (default: the first allowed)")
    options = parser.parse_args()
    options.limit = 1
    work = options.work
    work.mkdir(parents=True, exist_ok=True)
    data = patsim.prepare(options)

    # Draw over domains, units and cell types
    rows = read_faults(options.faults)
    design = netlist.Netlist(options.netlist)
    instances = {instance.name: instance for instance in design.top(TOP).instances}
    chain_clock, unit_clock = domains(rows, data)
    candidates = []
    for row in rows:
        if row["class"] != "DT":
            continue
        if not row["pattern"].isdigit() or int(row["pattern"]) >= len(data["patterns"]):
            simcheck.fail_early(NAME, f"{row['site']} {row['value']}: DT without a pattern of the set")
        fault = Fault(row["site"], row["value"], row["unit"], int(row["pattern"]))
        instance = row["site"].rsplit("/", 1)[0] if "/" in row["site"] else None
        if instance is not None:
            if instance not in instances:
                simcheck.fail_early(NAME, f"{row['site']}: no instance {instance} in {options.netlist}")
            fault.cell = cell_type(instances[instance].cell)
        fault.domain = chain_clock.get(instance) or unit_clock.get(row["unit"]) or \
            ("txclk" if row["site"].startswith("tb_") else "clk")
        candidates.append(fault)
    found = sorted({fault.domain for fault in candidates})
    if found != sorted(data["clocks"]):
        simcheck.fail_early(NAME, f"DT faults in domains {found}, expected every clock {data['clocks']}")
    drawn = draw(candidates, options.count, options.draw_seed)
    if len(drawn) < options.count:
        simcheck.fail_early(NAME, f"only {len(drawn)} DT faults to draw, {options.count} wanted")
    for number, fault in enumerate(drawn, start=1):
        fault.number = number
    details = [f"{len(candidates)} DT faults of {len(rows)}, {len(drawn)} drawn with seed {options.draw_seed}: "
               + ", ".join(f"{domain} {count}" for domain, count in sorted(Counter(f.domain for f in drawn).items()))
               + f"; {len({f.unit for f in drawn})} units, {len({f.cell for f in drawn})} cell types"]

    # Bad input: the fault-free selection listed as a fault
    listed = list(drawn)
    if options.bad:
        control = Fault("none", "-", "none", drawn[0].pattern, "none", "none", 0)
        listed.insert(0, control)
        details.append("bad input: fault 0, which injects nothing, listed as a fault")

    folder = work / ("bad" if options.bad else "good")
    folder.mkdir(parents=True, exist_ok=True)
    outputs = netlist.cell_outputs(options.cell_models + options.sram_models)
    copy = folder / "injected.v"
    skipped = injected_netlist(design, drawn, outputs, copy)
    if skipped:
        simcheck.fail_early(NAME, f"{len(skipped)} drawn faults could not be injected: "
                                  + "; ".join(f"{fault.label()} ({reason})" for fault, reason in skipped[:3]))

    vectors = patsim.read_back(options.stil, options.patterns, folder / "vectors.txt")
    bench = folder / f"{patsim.BENCH}.sv"
    try:
        patsim.write_bench(vectors, bench)
    except ValueError as error:
        simcheck.fail_early(NAME, str(error))
    files = simcheck.write_file_list(options, folder / "files.f", [copy, bench])

    # The copy with no fault selected runs every pattern up to the last one
    # drawn, so that a detection is not the copy's own difference
    last = max(fault.pattern for fault in drawn)
    plain = patsim.plan_pieces(vectors, 1, last)
    wanted, _ = patsim.compared_cycles(vectors, plain)

    def run(fault):
        pieces = patsim.plan_pieces(vectors, 1, fault.pattern)
        fault.log = fault.log or folder / f"fault_{fault.number}.log"
        piece = pieces[0]
        plusargs = [f"+vectors={vectors.path.resolve()}", f"+offset={piece.offset}", "+first_cycle=0",
                    f"+cycles={piece.cycles}", "+blind=0", "+limit=1", "+stop_on_fail=1", f"+{SELECT}={fault.number}"]
        fault.status, fault.seconds, fault.text = simcheck.simulate(options, files, patsim.BENCH, fault.log,
                                                                    plusargs=plusargs)
        fault.figures = simcheck.figures(fault.text, "PATSIM SUMMARY ")
        return fault

    start = time.monotonic()
    reference = Fault("none", "-", "none", last, "none", "none", 0, log=folder / "no_fault.log")
    with patsim.pinned_pool(options.jobs, patsim.processors(options.cpus, options.jobs)) as pool:
        results = list(pool.map(run, [reference] + listed))
    seconds = time.monotonic() - start
    reference = results[0]
    clean = "PATSIM END" in reference.text and reference.figures.get("miscompares") == 0 and \
        reference.figures.get("compares") == wanted and reference.status == 0
    details.append(f"copy without a fault: patterns 0 to {last}, {reference.figures.get('compares', '?')} compares "
                   f"of {wanted}, {reference.figures.get('miscompares', '?')} miscompares, "
                   f"{'clean' if clean else 'FAIL'} (log {reference.log})")

    escapes = []
    broken = []
    details.append(f"{'fault':>5}  {'domain':<6} {'unit':<10} {'cell':<18} {'listed':>6} {'seen':>6} {'cycle':>7} "
                   f"{'s':>5}  site")
    earlier = 0
    for fault in results[1:]:
        finished = "PATSIM END" in fault.text and "miscompares" in fault.figures
        detected = finished and fault.figures["miscompares"] > 0
        if not finished:
            broken.append(fault)
        elif not detected:
            escapes.append(fault)
        match = re.search(r"PATSIM MISCOMPARE cycle (\d+) pattern (\d+)", fault.text)
        cycle = match.group(1) if match else ("escape" if finished else "no end")
        seen = match.group(2) if match else "-"
        earlier += bool(match) and int(seen) < fault.pattern
        details.append(f"{fault.number:>5}  {fault.domain:<6} {fault.unit:<10} {fault.cell:<18} {fault.pattern:>6} "
                       f"{seen:>6} {cycle:>7} {fault.seconds:>5.1f}  {fault.label()}")
    details.append(f"{earlier} faults seen by a pattern before the one listed")
    for fault in escapes:
        details.append(f"escape: fault {fault.number}, {fault.label()} (unit {fault.unit}), no miscompare up to "
                       f"the unload of pattern {fault.pattern}, log {fault.log}")
    for fault in broken:
        details.append(f"no result: fault {fault.number}, {fault.label()}, exit {fault.status}, log {fault.log}")

    passed = clean and not escapes and not broken
    total = sum(fault.seconds for fault in results)
    summary = (f"{len(listed)} faults, {len(listed) - len(escapes) - len(broken)} detected, {len(escapes)} escapes, "
               f"{len(broken)} without a result; {seconds:.0f} s with {options.jobs} jobs ({total:.0f} s of runs)")
    for line in details:
        print(f"  {line}")
    print(f"INJECT {'PASS' if passed else 'FAIL'} {summary}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
