# ----------------------------------------------------------------------------
# conftest.py - small netlists, kit paths and generated bad inputs
# ----------------------------------------------------------------------------

import os
import sys
from pathlib import Path

TESTS = Path(__file__).resolve().parent
ROOT = TESTS.parent.parent
NETLISTS = TESTS / "netlists"
sys.path.insert(0, str(TESTS))

# name, top module
DESIGNS = [
    ("lanes", "lanes_small"),
    ("parser", "parser_small"),
    ("bus", "bus_small"),
]


def kit_liberty():
    """The kit's typical Liberty; a missing kit fails the tests rather than skipping them."""
    path = os.environ.get("ATPG_TEST_LIBERTY")
    if not path:
        kit = os.environ.get("PDK_ROOT")
        assert kit, "PDK_ROOT is not set"
        path = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    assert Path(path).is_file(), f"no Liberty file {path}"
    return path


def design_files(name):
    return NETLISTS / f"{name}.v", NETLISTS / f"{name}.toml"


# ============================================================================
# Bad inputs
# ============================================================================

def rewire(source, target, old, new):
    """A copy of the netlist with one connection changed."""
    text = Path(source).read_text()
    assert text.count(old) == 1, f"{source} has no single {old}"
    Path(target).write_text(text.replace(old, new))
    return target


# The second cell of chain 1 of the accumulator slice shifts from a data
# input, so scan_in[1] reaches the first cell and no scan output.
BROKEN_CHAIN = ("lanes", ".SCD(x0)", ".SCD(lane_data[1])")


# Boolean functions of the cells that the small netlists use, typed in from
# their data sheet descriptions: inputs, output pin, function.
COMBINATIONAL = {
    "sg13g2_buf_1":   (["A"], "X", "A"),
    "sg13g2_buf_2":   (["A"], "X", "A"),
    "sg13g2_buf_4":   (["A"], "X", "A"),
    "sg13g2_inv_1":   (["A"], "Y", "!A"),
    "sg13g2_and2_1":  (["A", "B"], "X", "(A*B)"),
    "sg13g2_or2_1":   (["A", "B"], "X", "(A+B)"),
    "sg13g2_nand2_1": (["A", "B"], "Y", "!(A*B)"),
    "sg13g2_nor2_1":  (["A", "B"], "Y", "!(A+B)"),
    "sg13g2_xor2_1":  (["A", "B"], "X", "(A^B)"),
    "sg13g2_xnor2_1": (["A", "B"], "Y", "!(A^B)"),
    "sg13g2_mux2_1":  (["A0", "A1", "S"], "X", "(!S*A0)+(S*A1)"),
    "sg13g2_a21oi_1": (["A1", "A2", "B1"], "Y", "!((A1*A2)+B1)"),
    "sg13g2_o21ai_1": (["A1", "A2", "B1"], "Y", "!((A1+A2)*B1)"),
    "sg13g2_tiehi":   ([], "L_HI", "1"),
    "sg13g2_tielo":   ([], "L_LO", "0"),
}

SCAN_FLOP = """\
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ,IQN) {
      clear : "!RESET_B";
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(!SCE*D)";
    }
    pin (Q) { direction : output; function : "IQ"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    test_cell () {
      ff (IQ,IQN) {
        clear : "!RESET_B";
        clocked_on : "CLK";
        next_state : "D";
      }
      pin (Q) { direction : output; function : "IQ"; signal_type : test_scan_out; }
      pin (CLK) { direction : input; }
      pin (D) { direction : input; }
      pin (RESET_B) { direction : input; }
      pin (SCD) { direction : input; signal_type : test_scan_in; }
      pin (SCE) { direction : input; signal_type : test_scan_enable; }
    }
  }
"""

CLOCK_GATE = """\
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L L : - : L,\\
               L L H : - : H,\\
               L H L : - : H,\\
               L H H : - : H,\\
               H - - : - : N";
    }
    pin (int_GATE) { direction : internal; internal_node : "int_GATE"; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK * int_GATE"; }
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (GATE) { direction : input; clock_gate_enable_pin : true; }
    pin (SCE) { direction : input; clock_gate_test_pin : true; }
  }
"""

ANTENNA = """\
  cell (sg13g2_antennanp) {
    pin (A) { direction : input; }
  }
"""


def write_liberty(path, unreadable=None):
    """A Liberty of the small netlists' cells; `unreadable` names a cell whose function is garbled."""
    lines = ["library (atpg_test_cells) {", "  delay_model : table_lookup;", "  time_unit : \"1ns\";"]
    for name, (inputs, output, function) in COMBINATIONAL.items():
        if name == unreadable:
            function = function.replace("(", "((", 1) if "(" in function else function + " +"
        lines.append(f"  cell ({name}) {{")
        for pin in inputs:
            lines.append(f"    pin ({pin}) {{ direction : input; }}")
        lines.append(f"    pin ({output}) {{ direction : output; function : \"{function}\"; }}")
        lines.append("  }")
    lines.append(SCAN_FLOP.rstrip("\n"))
    lines.append(CLOCK_GATE.rstrip("\n"))
    lines.append(ANTENNA.rstrip("\n"))
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    return path
