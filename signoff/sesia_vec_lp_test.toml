# ----------------------------------------------------------------------------
# sesia_vec_lp_test.toml - sign-off of the filled layout with scan capture
# ----------------------------------------------------------------------------

include  = "signoff/sesia_vec_lp_test.limits.toml"
design   = "build/lp/design.json"
patience = 3

# The filled layout, unchanged
[vars]
layout = "build/lp_fill"

# The respin's patched copy, description and synthesis, and the filled layout
[files]
synth = "build/lp/synth/sesia_vec.v"
def   = "$layout/final.def"
gds   = "$layout/sesia_vec.gds"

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

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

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

# Both resets are named for the functional modes only. In shift and capture,
# scan_mode holds the synchronizers' own resets inactive ahead of their first
# flop, so rst_n and tx_rst_n reach no register there and neither test mode
# needs an entry.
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

# Each macro's counted reads and writes over the peak window less what the
# power run already charges from independent pin duties (Sesia-VEC
# implementation specification, section 16.6)
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.861

# ============================================================================
# Frozen interface
# ============================================================================

# The filled layout is the routed layout with fill, and
# the sign-off refuses a start equal to the layout that it judges, so the
# start is the routed DEF, which the filled DEF less its fill equals byte
# for byte.  Every cell, pin, wire and via is held, on every layer, and only
# the fill is excepted from the layers.
[frozen]
start  = "build/lp/final.def"
keep   = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["fill"]
reason = "the filled tapeout database unchanged: the routed layout, whose only change is the fill on the metal layers"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The sign-off counts the fill as one rerouted net against the routed
# DEF, and the layers above hold every other net's wiring.
[[goal]]
figure = "nets_rerouted"
max    = 1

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

# TopMetal2 fill with no keep-out beside a wide strap, which the project's
# TopMetal2 check must catch on the filled DEF
[[fault]]
name    = "lp_fill_tm2_keepout"
build   = "bash tests/faults/lp_fill_tm2_keepout.sh"
command = "python3 scripts/check_tm2.py --def build/lp_fill/final.def --settings flow/settings.tcl --filled"
says    = "um from VDD wire"
needs   = ["build/lp_fill/final.def"]
