# ----------------------------------------------------------------------------
# sesia_vec_eco1.toml - sign-off configuration of ECO 1
# ----------------------------------------------------------------------------

include  = "signoff/sesia_vec.limits.toml"
design   = "build/eco1/design.json"
patience = 3

# The patched copy's description and synthesis, and the ECO's layout
[files]
synth = "build/eco1/synth/sesia_vec.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/sesia_vec.gds"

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
# Frozen layout
# ============================================================================

# Release 1.0's routed layout as make final builds it. The ECO adds its own
# cells under the prefix eco1_ and removes the OR gate that drove iso_n and
# the fill under the new cells.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_3451_"]
reason = "the multiplexer replaces the OR gate _3451_ that drove iso_n; added cells and the fill under them are no change of placement"

# Targets of the ECO's plan, set before its sign-off run. On release 1.0's
# routed layout the layout tool read six ends under the hold margin of
# 0.08 ns in the three modes, so the plan is the multiplexer, at most six hold
# cells, and at most two fill cells under each new cell.
[[goal]]
figure = "cells_added"
max    = 7

[[goal]]
figure = "cells_removed"
max    = 15

[[goal]]
figure = "cells_moved"
max    = 0

# The multiplexer's four nets, and two nets of each hold cell
[[goal]]
figure = "nets_rerouted"
max    = 16

# ============================================================================
# Faults
# ============================================================================

# Clamps that follow the pc_iso_en pin outside scan mode too close one edge
# early, which the power run's events timed to an output beat must catch
[[fault]]
patch = "tests/faults/eco1_pin_isolation.patch"
build = "make eco1-src"
fails = "bench"
