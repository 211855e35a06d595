# ----------------------------------------------------------------------------
# sesia_vec_lp.toml - sign-off configuration of the low-power respin
# ----------------------------------------------------------------------------

include  = "signoff/sesia_vec_lp.limits.toml"
design   = "build/lp/design.json"
patience = 3

# The respin's patched copy, description and synthesis, and its layout
[files]
synth = "build/lp/synth/sesia_vec.v"
def   = "build/lp/final.def"
gds   = "build/lp/sesia_vec.gds"
# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/func_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros and inserted logic
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and stitched during layout, and the RTL ties every scan output low"

# ============================================================================
# Extra benches
# ============================================================================

# Zeroed tones still queued at the output when the canceller comes back
[[extra_bench]]
top      = "zero_resume_tb"
files    = ["tests/lp/zero_resume_tb.sv"]
plusargs = ["+event=reset", "+event=power"]

# ============================================================================
# Crossings
# ============================================================================

# Both resets are named for the functional modes only. In shift, scan_mode
# holds the synchronizers' own resets inactive ahead of their first flop, so
# rst_n and tx_rst_n reach no register there and shift needs no entry.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "func_off"]
reason = "asserted asynchronously and released through the two-flop synchronizer u_rst_sync on clk"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n"]
modes  = ["func", "func_off"]
reason = "asserted asynchronously and released through the two-flop synchronizer u_tx_rst_sync on txclk"

# ============================================================================
# Power
# ============================================================================

# Feed points at the centres of the TopMetal2 supply taps that the grid stage
# places at the die edge (die 2212.32 x 1746.36 um): VDD_SW and VSS on the north
# edge, VDD and VSS on the south edge. They follow the strap pitch and offset
# of the grid settings, so a change there moves them.
[power]
sources.VDD_SW = [["TopMetal2",  256.88, 1735.69], ["TopMetal2",  861.68, 1735.69],
                  ["TopMetal2", 1390.88, 1735.69], ["TopMetal2", 1920.08, 1735.69]]
sources.VDD    = [["TopMetal2",  256.88,   10.67], ["TopMetal2",  861.68,   10.67],
                  ["TopMetal2", 1390.88,   10.67], ["TopMetal2", 1920.08,   10.67]]
sources.VSS    = [["TopMetal2",  342.48, 1735.69], ["TopMetal2", 1098.48, 1735.69], ["TopMetal2", 1854.48, 1735.69],
                  ["TopMetal2",  342.48,   10.67], ["TopMetal2", 1098.48,   10.67], ["TopMetal2", 1854.48,   10.67]]

# ============================================================================
# Frozen interface
# ============================================================================

# A new layout from synthesis that must drop into release 1.3's place: its
# ports, pin shapes, pin order and outline are those of release 1.3's final
# layout as make eco3-final builds it.
[frozen]
start  = "build/eco3/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a pin-compatible respin of release 1.3"

# ============================================================================
# Faults
# ============================================================================

# Release 1.3's fault on the respin's sources: clamps that follow the
# pc_iso_en pin outside scan mode too close one edge early, which the power
# run's events timed to an output beat must catch
[[fault]]
patch = "tests/faults/lp_pin_isolation.patch"
build = "make lp-src"
fails = "bench"

# Group clock gates whose test enable is tied low stop every gated flop in
# shift, which the project's scan check must catch on the final netlist
[[fault]]
name    = "lp_gate_test_enable"
build   = "bash tests/faults/lp_gate_test_enable.sh"
command = "make lp-scan"
says    = "58 group clock gates with SCE not driven from scan_en"
needs   = ["build/lp/final.v"]
