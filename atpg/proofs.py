#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# proofs.py - redundancy proofs of the test generator's faults
# ----------------------------------------------------------------------------
"""Draws faults of one class from faults.tsv and proves each one redundant by
equivalence of the good netlist with a copy that holds the fault, under the
capture constants of the protocol.  Only exit status 0 of the proof command
counts as a proof."""

import argparse
import hashlib
import os
import queue
import random
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

HEADER = ["site", "value", "class", "representative", "pattern", "unit"]
CLASSES = {"DT", "DI", "PD", "UD.TI", "UD.UU", "UD.BL", "UD.RE", "AU", "ND"}


class Failed(Exception):
    pass


@dataclass
class Fault:
    site: str
    value: str
    fault_class: str
    representative: str
    unit: str


@dataclass
class Result:
    fault: Fault
    verdict: str
    seconds: float
    memory_mb: float
    proved: bool


# ============================================================================
# Inputs
# ============================================================================

def read_faults(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failed(f"{path}: the first line is not the header {' '.join(HEADER)}")
    faults = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[1] not in ("0", "1") or fields[2] not in CLASSES:
            raise Failed(f"{path}:{number}: cannot read '{line}'")
        site, value, fault_class, representative, _, unit = fields
        faults.append(Fault(site, value, fault_class, representative, unit))
    return faults


def read_protocol(path, lifted):
    with open(path, "rb") as handle:
        protocol = tomllib.load(handle)
    try:
        constants = {name: str(value) for name, value in protocol["capture"].items()}
        if lifted:
            constants = {}
        return protocol["top"], list(protocol["clocks"]), constants
    except KeyError as missing:
        raise Failed(f"{path}: no {missing} in the protocol")


def netlist_hash_of(patterns):
    """The netlist hash that the pattern file records, read without loading the whole file."""
    found = re.compile(rb'"netlist_sha256"\s*:\s*"([0-9a-f]{64})"')
    tail = b""
    with open(patterns, "rb") as handle:
        while True:
            block = handle.read(1 << 20)
            if not block:
                raise Failed(f"{patterns}: no netlist_sha256")
            match = found.search(tail + block)
            if match:
                return match.group(1).decode()
            tail = block[-200:]


def draw(faults, fault_class, count, seed):
    """Up to count faults of the class, one to a representative, taken in turn from each unit."""
    chosen = {}
    for fault in faults:
        if fault.fault_class != fault_class:
            continue
        own = f"{fault.site}/{fault.value}" == fault.representative
        if fault.representative not in chosen or own:
            chosen[fault.representative] = fault
    by_unit = defaultdict(list)
    for fault in sorted(chosen.values(), key=lambda item: (item.site, item.value)):
        by_unit[fault.unit].append(fault)
    generator = random.Random(seed)
    for unit in sorted(by_unit):
        generator.shuffle(by_unit[unit])
    drawn = []
    while len(drawn) < count and any(by_unit.values()):
        for unit in sorted(by_unit):
            if by_unit[unit] and len(drawn) < count:
                drawn.append(by_unit[unit].pop())
    return drawn, len(chosen)


# ============================================================================
# Proofs
# ============================================================================

def expand(template, **values):
    return template.format(**values)


def folder_name(index, fault):
    return f"{index:02d}_" + re.sub(r"[^A-Za-z0-9]+", "_", fault.site).strip("_")[:80] + f"_sa{fault.value}"


def run_one(index, fault, options, fixed, verdicts):
    run = options.out / folder_name(index, fault)
    run.mkdir(parents=True)
    command = expand(options.proof_command, site=shlex.quote(fault.site), value=fault.value,
                     run=shlex.quote(str(run)), **fixed)
    log = open(run / "proof.log", "w")
    log.write(f"$ {command}\n")
    log.flush()
    start = time.monotonic()
    cpus = options.cpu_sets.get()
    pinned = ["taskset", "--cpu-list", ",".join(str(cpu) for cpu in sorted(cpus))]
    process = subprocess.Popen(pinned + ["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                               stdin=subprocess.DEVNULL, start_new_session=True)
    stopped = threading.Event()

    def stop():
        stopped.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(options.seconds + options.grace, stop)
    timer.start()
    _, status, usage = os.wait4(process.pid, 0)
    timer.cancel()
    options.cpu_sets.put(cpus)
    process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.monotonic() - start
    log.close()

    code = process.returncode
    if stopped.is_set():
        verdict = f"timeout after {options.seconds + options.grace} s"
    elif code == 0:
        verdict = "proved"
    elif code < 0:
        verdict = f"crashed (signal {-code})"
    else:
        verdict = f"{verdicts.get(code, 'failed')} (exit {code})"
    return Result(fault, verdict, seconds, usage.ru_maxrss / 1024, code == 0 and not stopped.is_set())


def cpu_sets(jobs, threads):
    """One set of CPUs for each job, taken from those this process may use.

    The checker runs more threads than it is given at times, so each job is
    pinned to its own CPUs to hold the total to jobs times threads.
    """
    allowed = sorted(os.sched_getaffinity(0))
    if jobs * threads > len(allowed):
        raise Failed(f"{jobs} jobs of {threads} threads need more than the {len(allowed)} CPUs allowed")
    sets = queue.Queue()
    for job in range(jobs):
        sets.put(set(allowed[job * threads:(job + 1) * threads]))
    return sets


def parse_verdicts(text):
    verdicts = {}
    for item in text.split():
        code, _, word = item.partition("=")
        verdicts[int(code)] = word.replace("_", " ")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True, help="faults.tsv of the test generator")
    parser.add_argument("--netlist", required=True, help="the netlist that the faults belong to")
    parser.add_argument("--patterns", help="patterns.json, whose netlist hash must match the netlist")
    parser.add_argument("--protocol", required=True, help="protocol file with the capture constants")
    parser.add_argument("--lifted", action="store_true",
                        help="prove with the test constraints lifted, every input free")
    parser.add_argument("--library", action="append", required=True, help="Liberty files")
    parser.add_argument("--out", required=True, help="folder of the proofs")
    parser.add_argument("--class", dest="fault_class", default="UD.RE", help="class of the faults drawn")
    parser.add_argument("--count", type=int, default=30)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2, help="threads of each proof")
    parser.add_argument("--seconds", type=int, default=1800, help="time budget of each proof")
    parser.add_argument("--grace", type=int, default=120,
                        help="seconds past the budget before a proof is stopped")
    parser.add_argument("--proof-command", required=True,
                        help="command template with {netlist} {top} {site} {value} {run} {libraries} "
                             "{clocks} {constants} {threads} {seconds}")
    parser.add_argument("--proof-library", required=True, help="template of one library, with {file}")
    parser.add_argument("--proof-clock", required=True, help="template of one clock, with {name}")
    parser.add_argument("--proof-constant", required=True, help="template of one held input, with {name} {value}")
    parser.add_argument("--proof-free", default="", help="option of the proof command that holds no input")
    parser.add_argument("--proof-verdicts", default="", help="words for exit codes, such as 1=different")
    options = parser.parse_args()

    try:
        netlist = Path(options.netlist).resolve(strict=True)
        if options.patterns:
            recorded = netlist_hash_of(options.patterns)
            actual = hashlib.sha256(netlist.read_bytes()).hexdigest()
            if recorded != actual:
                raise Failed(f"{options.patterns} was written for another netlist than {options.netlist}")
        top, clocks, constants = read_protocol(options.protocol, options.lifted)
        faults = read_faults(options.faults)
        drawn, collapsed = draw(faults, options.fault_class, options.count, options.seed)
        if not drawn:
            raise Failed(f"{options.faults} holds no fault of class {options.fault_class}")
        options.cpu_sets = cpu_sets(options.jobs, options.threads)
        options.out = Path(os.path.realpath(options.out))
        if options.out.exists() and any(options.out.iterdir()):
            raise Failed(f"{options.out} is not empty")
        options.out.mkdir(parents=True, exist_ok=True)
    except (Failed, OSError, tomllib.TOMLDecodeError) as reason:
        print(f"FAIL proofs: {reason}")
        return 1

    fixed = {
        "netlist": shlex.quote(str(netlist)),
        "top": shlex.quote(top),
        "libraries": " ".join(expand(options.proof_library, file=shlex.quote(str(Path(item).resolve())))
                              for item in options.library),
        "clocks": " ".join(expand(options.proof_clock, name=shlex.quote(name)) for name in clocks),
        "constants": (" ".join(expand(options.proof_constant, name=shlex.quote(name), value=value)
                               for name, value in constants.items()) if constants else options.proof_free),
        "threads": options.threads,
        "seconds": options.seconds,
    }
    verdicts = parse_verdicts(options.proof_verdicts)
    available = sum(1 for fault in faults if fault.fault_class == options.fault_class)
    print(f"proofs: {len(drawn)} faults of class {options.fault_class} drawn from {available} "
          f"({collapsed} collapsed, seed {options.seed}), {options.jobs} jobs of {options.threads} pinned CPUs")

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, index, fault, options, fixed, verdicts)
                   for index, fault in enumerate(drawn)]
        results = [future.result() for future in futures]

    width = max(len(result.fault.site) for result in results)
    table = [f"{'site':<{width}}  value  {'unit':<10}  {'verdict':<28}  {'seconds':>8}  {'MB':>6}"]
    for result in results:
        table.append(f"{result.fault.site:<{width}}  {result.fault.value:<5}  {result.fault.unit:<10}  "
                     f"{result.verdict:<28}  {result.seconds:8.1f}  {result.memory_mb:6.0f}")
    proved = sum(result.proved for result in results)
    table.append(f"proofs: {proved} of {len(results)} proved")
    (options.out / "proofs.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    return 0 if proved == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
