# ----------------------------------------------------------------------------
# test_atpg.py - test generator on small netlists against the reference
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

import pytest

import compare
import exhaustive
from conftest import BROKEN_CHAIN, DESIGNS, ROOT, design_files, kit_liberty, rewire, write_liberty

ATPG = ROOT / "atpg" / "atpg.py"
THREADS = os.environ.get("ATPG_TEST_THREADS", "4")
TIMEOUT = int(os.environ.get("ATPG_TEST_TIMEOUT", "300"))


def run_atpg(netlist, top, liberty, protocol, out):
    assert ATPG.is_file(), f"no test generator at {ATPG}"
    command = [sys.executable, str(ATPG), "--netlist", str(netlist), "--top", top]
    for path in liberty:
        command += ["--liberty", str(path)]
    command += ["--protocol", str(protocol), "--out", str(out), "--seed", "1", "--threads", THREADS]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)


def refused(result):
    message = (result.stdout + result.stderr).strip()
    return result.returncode != 0 and message and "Traceback" not in message, message


class Run:
    def __init__(self, name, top, folder):
        self.name = name
        netlist, protocol = design_files(name)
        self.first = folder / "first"
        self.second = folder / "second"
        for out in (self.first, self.second):
            result = run_atpg(netlist, top, [kit_liberty()], protocol, out)
            assert result.returncode == 0, f"{name}: test generator failed\n{result.stdout}\n{result.stderr}"
        reference = exhaustive.Reference(str(netlist), top, [kit_liberty()], str(protocol))
        self.comparison = compare.Comparison(reference, self.first)
        self.found = self.comparison.disagreements()


@pytest.fixture(scope="module", params=DESIGNS, ids=[name for name, top in DESIGNS])
def run(request, tmp_path_factory):
    name, top = request.param
    return Run(name, top, tmp_path_factory.mktemp(name))


def report(problems):
    return f"{len(problems)} disagreements\n" + "\n".join(problems)


# ============================================================================
# Files
# ============================================================================

def test_same_run_twice(run):
    problems, dropped = compare.repeat_problems(run.first, run.second)
    assert not problems, report(problems)


def test_pattern_file(run):
    assert not run.comparison.pattern_problems, report(run.comparison.pattern_problems)


def test_fault_list(run):
    problems = run.comparison.check_fault_list()
    assert not problems, report(problems)


# ============================================================================
# Fault classes
# ============================================================================

# Known misses of the test generator: with its scan enable stuck at 0 an
# accumulator flop takes the exclusive-or of its own value and the shifting
# operands, so the chain test fails from every start state, but the
# generator's three-valued simulation of the flush starts from an unknown
# accumulator that the exclusive-or never resolves, so it leaves the fault
# possibly detected.  It errs on the safe side, and the list must match
# exactly: a miss that goes away fails the test too, so the list is kept
# current.
KNOWN_MISSES = {
    "lanes": {"u_lane.acc_q[0]/SCE/0", "u_lane.acc_q[1]/SCE/0", "u_lane.acc_q[2]/SCE/0",
              "u_lane.acc_q[3]/SCE/0"},
    "parser": set(),
    "bus": set(),
}


def test_detectable_faults_are_detected(run):
    missed = {note.split(":")[0] for note in run.found["detectable"]}
    unexpected = [note for note in run.found["detectable"] if note.split(":")[0] not in KNOWN_MISSES[run.name]]
    assert not unexpected, report(unexpected)
    assert missed == KNOWN_MISSES[run.name], \
        f"listed misses now detected: {sorted(KNOWN_MISSES[run.name] - missed)}"


def test_undetectable_faults_are_not_claimed(run):
    problems = run.found["undetectable"] + run.found["aborted"]
    assert not problems, report(problems)


def test_redundant_faults_are_redundant(run):
    assert not run.found["redundant"], report(run.found["redundant"])


def test_untestable_only_where_reference_says(run):
    unexpected = [note for note in run.found["untestable"] if note.split(":")[0] not in KNOWN_MISSES[run.name]]
    assert not unexpected, report(unexpected)


def test_tied_unused_blocked_by_structure(run):
    assert not run.found["structure"], report(run.found["structure"])


def test_chain_test_finds_di_faults(run):
    assert not run.found["chain_test"], report(run.found["chain_test"])


def test_collapsed_faults_are_equivalent(run):
    problems = run.comparison.collapsing()
    assert not problems, report(problems)


# ============================================================================
# Patterns
# ============================================================================

def test_pattern_expectations(run):
    problems, masked = run.comparison.check_expectations()
    assert not problems, report(problems)


def test_program_gives_stated_values(run):
    problems = run.comparison.check_program()
    assert not problems, report(problems)


# Known late claims: the generator starts its simulation of the first
# flush with the chained flops unknown, although the test setup resets
# them, so a scan enable stuck at 0 that the first flush already fails from
# the reset state is credited only at a later pattern.  The claim is late,
# not unsafe: the fault still fails a compare by its stated pattern.  The
# list must match exactly.
KNOWN_LATE = {
    "lanes": set(),
    "parser": {"u_parser.state_q[1]/SCE/0"},
    "bus": {"u_bypass.hold_q[0]/SCE/0"},
}


def test_patterns_detect_their_faults(run):
    problems = run.comparison.check_detections()
    late = {note.split(":")[0] for note in problems if " detects it before pattern " in note}
    unexpected = [note for note in problems if note.split(":")[0] not in KNOWN_LATE[run.name]
                  or " detects it before pattern " not in note]
    assert not unexpected, report(unexpected)
    assert late == KNOWN_LATE[run.name], f"listed late claims no longer late: {sorted(KNOWN_LATE[run.name] - late)}"


# ============================================================================
# Bad inputs
# ============================================================================

def test_refuses_broken_chain(tmp_path):
    name, old, new = BROKEN_CHAIN
    netlist, protocol = design_files(name)
    broken = rewire(netlist, tmp_path / "broken.v", old, new)
    top = dict(DESIGNS)[name]
    result = run_atpg(broken, top, [kit_liberty()], protocol, tmp_path / "out")
    accepted, message = refused(result)
    assert accepted, f"exit {result.returncode}, message: {message or 'none'}"


def test_refuses_unreadable_function(tmp_path):
    netlist, protocol = design_files("parser")
    good = write_liberty(tmp_path / "cells.lib")
    result = run_atpg(netlist, "parser_small", [good], protocol, tmp_path / "good")
    assert result.returncode == 0, f"own Liberty refused before any change\n{result.stdout}\n{result.stderr}"
    bad = write_liberty(tmp_path / "bad_cells.lib", unreadable="sg13g2_nor2_1")
    result = run_atpg(netlist, "parser_small", [bad], protocol, tmp_path / "bad")
    accepted, message = refused(result)
    assert accepted, f"exit {result.returncode}, message: {message or 'none'}"
