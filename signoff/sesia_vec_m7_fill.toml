# ----------------------------------------------------------------------------
# sesia_vec_m7_fill.toml - sign-off of the seven-macro derivative's filled layout
# ----------------------------------------------------------------------------

include  = "signoff/sesia_vec_m7_fill.limits.toml"
design   = "build/m7/design.json"
patience = 3

# The layout folder is the filled one; -D layout=build/m7 judges release
# 3.0's unfilled layout with the same settings
[vars]
layout = "build/m7_fill"

# The derivative's patched copy, description and synthesis, and the filled
# layout
[files]
synth = "build/m7/synth/sesia_vec.v"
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

# ============================================================================
# Macros and inserted logic
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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

# The derivative's store at the ports: every term from its own slice, writes
# at the line-join rate aimed at the tone being read, BIST over 1024 words
# with traffic waiting, and the first access after each reset
[[extra_bench]]
top      = "m7_store_tb"
files    = ["tests/m7/m7_store_tb.sv"]
plusargs = ["+test=map", "+test=join", "+test=random", "+test=bist", "+test=resets +reset=rst_n",
            "+test=resets +reset=pc_rst_n", "+test=resets +reset=power"]

# ============================================================================
# Clock offsets
# ============================================================================

# The capture registers are clocked 0.30 to 0.50 ns late at the slow corner
# by delay cells after each capture clock gate (Sesia-VEC implementation
# specification, section 15.2).  The scan stitch keeps them off both ends of
# every chain (scan_end_exclude), so none lies on a scan port's path and the
# configuration lists no register clocked apart.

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
# places at the die edge (die 2037.12 x 1697.22 um): VDD_SW and VSS on the north
# edge, VDD and VSS on the south edge. They follow the strap pitch and offset
# of the grid settings and the outline, so a change of either moves them.
[power]
sources.VDD_SW = [["TopMetal2",  256.88, 1686.55], ["TopMetal2",  786.08, 1686.55],
                  ["TopMetal2", 1239.68, 1686.55], ["TopMetal2", 1768.88, 1686.55]]
sources.VDD    = [["TopMetal2",  256.88,   10.67], ["TopMetal2",  786.08,   10.67],
                  ["TopMetal2", 1239.68,   10.67], ["TopMetal2", 1768.88,   10.67]]
sources.VSS    = [["TopMetal2",  342.48, 1686.55], ["TopMetal2", 1022.88, 1686.55], ["TopMetal2", 1703.28, 1686.55],
                  ["TopMetal2",  342.48,   10.67], ["TopMetal2", 1022.88,   10.67], ["TopMetal2", 1703.28,   10.67]]

# Each macro's counted reads and writes over the peak window less what the
# power run already charges from independent pin duties (Sesia-VEC
# implementation specification, section 17.8)
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.075

# ============================================================================
# Frozen interface
# ============================================================================

# The derivative's routed layout with fill added and nothing else: the same
# netlist, cells in the same places, the same clock tree, ports, pin shapes,
# pin order and outline. Its wires stand on the layers that take the fill, so
# they are held by the goals below rather than by layers.
[frozen]
start  = "build/m7/final.def"
keep   = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the tapeout database of the derivative's routed layout: fill only"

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

# The sign-off counts a block's fill as one rerouted net (release 2.1's
# probes, run 16). Every net's wiring is held byte for byte by the own check
# m7-fill-unchanged.
[[goal]]
figure = "nets_rerouted"
max    = 1

# ============================================================================
# Faults
# ============================================================================

# The respin's fault, applied after the derivative's patch: clamps that
# follow the pc_iso_en pin outside scan mode too close one edge early, which
# the power run's events timed to an output beat must catch
[[fault]]
patch = "tests/faults/m7_pin_isolation.patch"
build = "make m7-src"
fails = "bench"

# Group clock gates whose test enable is tied low stop every gated flop in
# shift, which the project's scan check must catch on the final netlist
[[fault]]
name    = "m7_gate_test_enable"
build   = "bash tests/faults/lp_gate_test_enable.sh build/m7/final.v"
command = "make m7-scan"
says    = "58 group clock gates with SCE not driven from scan_en"
needs   = ["build/m7/final.v"]

# The store's high reads address the low half, so slices 7 to 13 return the
# words of slices 0 to 6, which the bench's canceller runs must catch
[[fault]]
patch = "tests/faults/m7_slice_stuck.patch"
build = "make m7-src"
fails = "bench"

# TopMetal2 fill with no keep-out beside a wide strap, which the project's
# TopMetal2 check must catch on the filled DEF
[[fault]]
name    = "m7_fill_tm2_keepout"
build   = "bash tests/faults/lp_fill_tm2_keepout.sh build/m7_fill/final.def"
command = "python3 scripts/check_tm2.py --def build/m7_fill/final.def --settings flow/settings.tcl --filled"
says    = "um from VDD wire"
needs   = ["build/m7_fill/final.def"]
