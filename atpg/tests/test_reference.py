# ----------------------------------------------------------------------------
# test_reference.py - exhaustive reference against hand-worked classes
# ----------------------------------------------------------------------------

import pytest

import exhaustive
from conftest import BROKEN_CHAIN, design_files, kit_liberty, rewire, write_liberty

# ============================================================================
# Three-flop chain, every fault worked by hand
# ============================================================================

# In capture f0 takes a, f1 takes q0 | (q0 & b), which is q0, and f2 takes
# q1 ^ q2; y is !q2 and scan_out[0] is q2.  The flush is 001 from scan_in.
TINY_CLASSES = {
    # b reaches only the kept term of q0 | (q0 & b)
    ("b", 0): "UD.RE", ("b", 1): "UD.RE",
    ("u_and/A", 0): "UD.RE", ("u_and/B", 0): "UD.RE", ("u_and/B", 1): "UD.RE",
    ("u_and/X", 0): "UD.RE", ("u_or/B", 0): "UD.RE",
    # f1 sees q0 on D and on SCD, so its scan enable changes nothing
    ("u_f1/SCE", 0): "UD.RE", ("u_f1/SCE", 1): "UD.RE",
    # resets tied high
    ("u_f0/RESET_B", 1): "UD.TI", ("u_f1/RESET_B", 1): "UD.TI", ("u_f2/RESET_B", 1): "UD.TI",
    ("u_high/L_HI", 1): "UD.TI",
    # scan_mode is held 1; with it free, 0 blocks q2 at scan_out[0]
    ("scan_mode", 1): "AU", ("u_gate/B", 1): "AU",
    # scan path, seen only by the flush
    ("scan_in[0]", 0): "DI", ("scan_in[0]", 1): "DI",
    ("u_f0/SCD", 0): "DI", ("u_f0/SCD", 1): "DI", ("u_f1/SCD", 0): "DI", ("u_f1/SCD", 1): "DI",
    ("u_f2/SCD", 0): "DI", ("u_f2/SCD", 1): "DI",
    # with scan_en stuck 0 the load ends as 0 0 s (s the parity of the start
    # state) and s is then unloaded twice against 1 and 0
    ("scan_en", 0): "DI",
    # f0 loads only 0, so the 1 never reaches f2
    ("u_f0/SCE", 0): "DI",
    # f2 loads 1 ^ s and then shifts 0 ^ (1 ^ s), against 1 and 0
    ("u_f2/SCE", 0): "DI",
}


@pytest.fixture(scope="module")
def tiny():
    netlist, protocol = design_files("tiny")
    reference = exhaustive.Reference(str(netlist), "tiny_small", [kit_liberty()], str(protocol))
    reference.classify()
    return reference


def test_tiny_every_fault(tiny):
    sites = ["clk", "scan_en", "scan_mode", "a", "b", "scan_in[0]", "scan_out[0]", "y", "u_high/L_HI"]
    for flop in ("u_f0", "u_f1", "u_f2"):
        sites += [f"{flop}/{pin}" for pin in ("CLK", "D", "Q", "RESET_B", "SCD", "SCE")]
    for gate, pins in (("u_and", "ABX"), ("u_or", "ABX"), ("u_xor", "ABX"), ("u_gate", "ABX"), ("u_inv", "AY")):
        sites += [f"{gate}/{pin}" for pin in pins]
    expected = {(site, value): TINY_CLASSES.get((site, value), "DT") for site in sites for value in (0, 1)}
    found = {key: record["class"] for key, record in tiny.results.items()}
    wrong = [f"{site}/{value}: reference {found.get((site, value))}, by hand {expected.get((site, value))}"
             for site, value in sorted(set(expected) | set(found)) if found.get((site, value)) != expected.get((site, value))]
    assert not wrong, "\n".join(wrong)


def test_tiny_pattern(tiny):
    # load q0 q1 q2 = 1 0 1 with a = 0, b = 1: y = 0, scan_out[0] = 1, unload 0 1 1
    pattern = {"pi": "", "load": ["101"]}
    values = {"clk": "P", "scan_en": "0", "scan_mode": "1", "a": "0", "b": "1", "scan_in[0]": "1"}
    pattern["pi"] = "".join(values[bit] for bit in tiny.design.inputs)
    outputs, state, full = tiny.simulate_patterns([pattern], [0])
    assert outputs["y"] == (0, 1) and outputs["scan_out[0]"] == (1, 0)
    assert [state[slot] for slot in tiny.chains[0].flops] == [(0, 1), (1, 0), (1, 0)]
    fault = tiny.fault_index[("u_f2/D", 0)]
    outputs, state, full = tiny.simulate_patterns([pattern], [0], fault)
    assert state[tiny.chains[0].flops[2]] == (0, 1)


# ============================================================================
# Structures of the small netlists
# ============================================================================

HAND_CLASSES = {
    "lanes": {
        # D and SCD of tag_q[1] are both tag0
        ("u_lane.tag_q[1]/SCE", 0): "UD.RE", ("u_lane.tag_q[1]/SCE", 1): "UD.RE",
        # a closed gate holds the group, which D ^ Q shows
        ("u_lane.u_gate.u_cell/GATE", 0): "DT", ("u_lane.u_gate.u_cell/GATE", 1): "DT",
        # lane_valid is 0 in shift, so the group stops shifting
        ("u_lane.u_gate.u_cell/SCE", 0): "DI",
        # the latch never opens and the group clock never rises
        ("u_lane.u_gate.u_cell/CLK", 1): "DI",
        ("u_lane.u_scan_buf/X", 0): "DI", ("u_lane.u_scan_buf/A", 1): "DI",
        ("u_scan_gate[1].u_and/B", 1): "AU", ("u_iso_inv/A", 0): "AU", ("pc_iso_en", 1): "DT",
    },
    "parser": {
        ("u_parser.u_keep_and/X", 0): "UD.RE", ("u_parser.u_keep_and/X", 1): "DT",
        ("u_parser.u_keep_or/B", 0): "UD.RE", ("cfg_type[1]", 1): "UD.RE",
        # D of reg_q[1] is reg0 | (reg0 & cfg_type[1]), its SCD is reg0
        ("u_parser.reg_q[1]/SCE", 0): "UD.RE",
        ("u_parser.u_write_and/A", 0): "UD.BL", ("u_parser.u_write_and/A", 1): "UD.BL",
        ("u_parser.u_write_and/X", 0): "UD.TI", ("u_parser.u_write_and/X", 1): "DT",
        ("u_parser.u_write_off/L_LO", 0): "UD.TI",
        ("u_parser.u_decode/Y", 0): "UD.UU", ("u_parser.u_decode/A", 1): "UD.UU",
        ("lp_spare_b00_sdff/Q", 1): "UD.UU", ("lp_spare_b00_sdff/CLK", 1): "UD.UU",
        ("lp_spare_b00_tiehi0/L_HI", 0): "UD.UU",
        ("u_parser.u_hold/SCD", 0): "UD.TI", ("u_parser.u_hold/SCD", 1): "UD.BL",
        # the hold flop is unknown in capture
        ("u_parser.u_error/B", 1): "AU", ("u_parser.u_hold_d/X", 0): "AU",
        ("cfg_error", 1): "DT", ("cfg_error", 0): "AU",
        # functional D on state_q[1] in shift is !state3; from an all-zero
        # start the flush unloads 1 1 0 0 as loaded
        ("u_parser.state_q[1]/SCE", 0): "AU",
    },
    "bus": {
        ("u_bypass.u_test_mux/S", 0): "AU", ("u_bypass.u_test_mux/S", 1): "AU",
        ("u_bypass.u_test_mux/A0", 1): "AU",
        ("u_bypass.u_clamp/clamped", 0): "AU", ("u_bypass.u_clamp/signal", 1): "AU",
        ("u_bypass.u_clamp_in/X", 0): "AU",
        ("u_bypass.hold_q[2]/D", 1): "DT", ("u_bypass.hold_q[2]/D", 0): "AU",
        ("tb_out_data[0]", 1): "DT", ("u_through.stage_q[3]/Q", 0): "DT",
        ("u_bypass.u_scan_buf/A", 0): "DI",
    },
}

HAND_CAUSES = {
    ("lanes", "u_scan_gate[1].u_and/B", 1): "constraint",
    ("parser", "u_parser.u_error/B", 1): "x-source",
    ("bus", "u_bypass.u_test_mux/S", 0): "x-source",
    ("bus", "u_bypass.u_test_mux/S", 1): "constraint",
}

TOPS = {"lanes": "lanes_small", "parser": "parser_small", "bus": "bus_small"}


@pytest.fixture(scope="module")
def references():
    built = {}
    for name, top in TOPS.items():
        netlist, protocol = design_files(name)
        built[name] = exhaustive.Reference(str(netlist), top, [kit_liberty()], str(protocol))
        built[name].classify()
    return built


@pytest.mark.parametrize("name", sorted(HAND_CLASSES))
def test_hand_classes(references, name):
    results = references[name].results
    wrong = [f"{site}/{value}: reference {results.get((site, value), {}).get('class')}, by hand {expected}"
             for (site, value), expected in sorted(HAND_CLASSES[name].items())
             if results.get((site, value), {}).get("class") != expected]
    wrong += [f"{site}/{value}: cause {references[design].results[(site, value)]['cause']}, by hand {cause}"
              for (design, site, value), cause in sorted(HAND_CAUSES.items())
              if design == name and references[design].results[(site, value)]["cause"] != cause]
    assert not wrong, "\n".join(wrong)


def test_sizes(references):
    for name, reference in references.items():
        design = reference.design
        gates = [instance for instance in design.instances if instance.model is None or instance.model.kind != "flop"]
        assert 4 <= len(reference.simulator.flops) <= 12, name
        assert 10 <= len(gates) <= 40, name
        assert 2 <= len(reference.chains) <= 3, name


def test_no_faults_on_antenna(references):
    assert not [key for key in references["parser"].results if key[0].startswith("ANTENNA_1/")]


def test_chains(references):
    chains = references["bus"].chains
    assert [chain.clock for chain in chains] == ["txclk", "clk"]
    assert chains[1].cells == [f"u_bypass.hold_q[{index}]" for index in range(4)]
    assert not any(chain.inverting for chain in chains)


# ============================================================================
# Test program
# ============================================================================

# With state_q[1]/SCE stuck at 0 the last three cells of parser chain 1 form
# a ring (q1 takes !q3), so q3 reads 0 0 0 1 1 1 0 0 from the reset state
# and the unload gives 1 1 0 0 whatever is loaded.  Loaded 1 1 0 0 it is
# expected as 0 0 1 1 and fails at once; loaded 0 0 1 1 it unloads as
# loaded.  Without the setup the start state q1 q2 q3 = 1 1 1 escapes.
RING_FAULT = ("u_parser.state_q[1]/SCE", 0)


def chain_test_program(reference, cells):
    loads = [cells] * len(reference.chains)
    return reference.program([{"index": 0, "kind": "chain_test", "load": loads, "unload": loads}])


def test_setup_resets_before_the_chain_test(references):
    reference = references["parser"]
    fault = reference.fault_index[RING_FAULT]
    assert reference.protocol.after_reset
    for cells, first in (("1100", 0), ("0011", None)):
        program = chain_test_program(reference, cells)
        assert not reference.program_problems(program), cells
        assert reference.first_detections([fault], program)[fault] == first, cells
    reference.protocol.after_reset = False
    try:
        program = chain_test_program(reference, "1100")
        assert reference.first_detections([fault], program)[fault] is None
    finally:
        reference.protocol.after_reset = True


def test_program_segments(references):
    reference = references["bus"]
    chain_test = {"index": 0, "kind": "chain_test", "load": ["0011", "0011"], "unload": ["0011", "0011"]}
    pi = "".join("P" if bit in reference.protocol.clocks else str(reference.protocol.capture.get(bit, 0))
                 for bit in reference.design.inputs)
    capture = {"index": 1, "kind": "random", "load": ["0101", "1010"], "unload": ["XXXX", "XXXX"],
               "pi": pi, "po": "X" * len(reference.design.outputs)}
    program = reference.program([chain_test, capture])
    longest = 4
    setup = sum(cycles for pins, cycles in exhaustive.TEST_SETUP)
    assert [len(steps) for steps in program] == [setup + 2 * longest, 2 * longest + 1]
    assert all(not step.clocked for step in program[0][:setup])
    assert [step.owner for step in program[1]] == [-1] * longest + [1] * (longest + 1)


# ============================================================================
# Own Liberty and refusals
# ============================================================================

def test_own_liberty_gives_the_same_classes(references, tmp_path):
    liberty = write_liberty(tmp_path / "cells.lib")
    for name, top in TOPS.items():
        netlist, protocol = design_files(name)
        reference = exhaustive.Reference(str(netlist), top, [str(liberty)], str(protocol))
        own = {key: record["class"] for key, record in reference.classify().items()}
        assert own == {key: record["class"] for key, record in references[name].results.items()}, name


def test_refuses_unreadable_function(tmp_path):
    liberty = write_liberty(tmp_path / "cells.lib", unreadable="sg13g2_nor2_1")
    netlist, protocol = design_files("parser")
    with pytest.raises(exhaustive.RefusedInput, match="sg13g2_nor2_1.*unreadable function"):
        exhaustive.Reference(str(netlist), "parser_small", [str(liberty)], str(protocol))


def test_refuses_broken_chain(tmp_path):
    name, old, new = BROKEN_CHAIN
    netlist, protocol = design_files(name)
    broken = rewire(netlist, tmp_path / "broken.v", old, new)
    with pytest.raises(exhaustive.RefusedInput, match=r"chain 1: scan_in\[1\] reaches no scan_out"):
        exhaustive.Reference(str(broken), TOPS[name], [kit_liberty()], str(protocol))


@pytest.mark.parametrize("text, table", [
    ("A B + C", [0, 0, 0, 1, 1, 1, 1, 1]),
    ("!A*B'", [1, 0, 0, 0, 1, 0, 0, 0]),
    ("A ^ B * C", [0, 0, 0, 0, 0, 1, 1, 0]),
    ("(A|B)&!(C)", [0, 1, 1, 1, 0, 0, 0, 0]),
])
def test_function_parser(text, table):
    # term bit 0 is A, bit 1 is B, bit 2 is C
    function = exhaustive.Function(text, ["A", "B", "C"], "test")
    found = []
    for term in range(8):
        pins = {name: exhaustive.constant(term >> index & 1, 1) for index, name in enumerate("ABC")}
        found.append(1 if function(pins, 1) == (1, 0) else 0)
    assert found == table


@pytest.mark.parametrize("text", ["A *", "(A + B", "A + + B", "A $ B", "A + D", ""])
def test_function_parser_refuses(text):
    with pytest.raises(exhaustive.RefusedInput):
        exhaustive.Function(text, ["A", "B", "C"], "test")


def test_mux_with_unknown_select():
    mux = exhaustive.Function("(!S*A0)+(S*A1)", ["A0", "A1", "S"], "test")
    full = 0b11
    # lane 0: A0 = A1 = 1, lane 1: A0 = 1, A1 = 0; S unknown in both
    value = mux({"A0": (0b11, 0b00), "A1": (0b01, 0b10), "S": (0, 0)}, full)
    assert value == (0b01, 0b00)
