# ----------------------------------------------------------------------------
# sesia_vec_eco3.toml - sign-off configuration of ECO 3 (release 1.3)
# ----------------------------------------------------------------------------

include  = "signoff/sesia_vec.limits.toml"
design   = "build/eco3/design.json"
patience = 3

# ECO 3's patched copy, description and synthesis, and its layout
[files]
synth = "build/eco3/synth/sesia_vec.v"
def   = "build/eco3/final.def"
gds   = "build/eco3/sesia_vec.gds"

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

# Release 1.2's routed layout as make eco2-final builds it. ECO 3 rewires
# three of its spare cells and routes ten nets on Metal1 to Metal5; it adds,
# removes, moves and resizes no cell and leaves the fill as it is.
[frozen]
start  = "build/eco2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["eco2_spare_b18_sdff", "eco2_spare_b18_buf"]
reason = "the isolation hold: the spare flop and the spare buffer that clocks it join the clk tree; the spare AND gate changes no kept item"

# Targets of the ECO's plan, set before its sign-off run (Sesia-VEC
# implementation specification, section 12): no cell added, removed, moved
# or resized, and the plan's ten nets as the only nets routed.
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

[[goal]]
figure = "nets_rerouted"
max    = 10

# ============================================================================
# Faults
# ============================================================================

# Clamps that follow the pc_iso_en pin outside scan mode too close one edge
# early, which the power run's events timed to an output beat must catch
[[fault]]
patch = "tests/faults/eco3_pin_isolation.patch"
build = "make eco3-src"
fails = "bench"
