# ----------------------------------------------------------------------------
# sesia_vec_133.toml - sign-off configuration of the 133 MHz grade (release 1.4)
# ----------------------------------------------------------------------------

include  = "signoff/sesia_vec_133.limits.toml"
design   = "build/grade133/design.json"
patience = 3

# The layout judged: the grade's own by default.  The baseline of the plan
# times release 1.3's layout with the grade's constraints, as
# -D layout=build/eco3 (Sesia-VEC implementation specification, section 13).
[vars]
layout = "build/grade133"

# Release 1.3's patched copy and its synthesis (the grade changes no
# function), and the layout
[files]
synth = "build/eco3/synth/sesia_vec.v"
def   = "$layout/final.def"
gds   = "$layout/sesia_vec.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/grade133/func.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/grade133/func_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade133/shift.sdc"]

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
# Registers clocked apart
# ============================================================================

# The capture registers are clocked about 0.4 ns after the rest of the
# canceller at the slow corner, so that the macros' read has the cycle
# (Sesia-VEC implementation specification, section 13.2).  Chains 0, 1, 16
# and 17 start and end in capture registers of banks 0 and 7, which puts
# these eight on the scan ports' paths, timed in func with half the period.
[[timing.offset]]
name   = ["u_canceller/u_store.g_bank[0].u_bank.capture_q[1]$_DFFE_PP_",
          "u_canceller/u_store.g_bank[0].u_bank.capture_q[41]$_DFFE_PP_",
          "u_canceller/u_store.g_bank[0].u_bank.capture_q[39]$_DFFE_PP_",
          "u_canceller/u_store.g_bank[0].u_bank.capture_q[63]$_DFFE_PP_",
          "u_canceller/u_store.g_bank[7].u_bank.capture_q[1]$_DFFE_PP_",
          "u_canceller/u_store.g_bank[7].u_bank.capture_q[23]$_DFFE_PP_",
          "u_canceller/u_store.g_bank[7].u_bank.capture_q[21]$_DFFE_PP_",
          "u_canceller/u_store.g_bank[7].u_bank.capture_q[63]$_DFFE_PP_"]
reason = "capture registers clocked late for the macro read; they end and start scan chains 0, 1, 16 and 17"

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

# Release 1.3's routed layout as make eco3-final builds it.  The grade's
# timing ECO keeps its function, ports, pins and outline: only sizes,
# buffers, inverter pairs, cloned gates and swaps of like pins may differ.
# Goals come from the plan (Sesia-VEC implementation specification,
# section 13) and are set before the sign-off run.
[frozen]
start  = "build/eco3/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "a timing ECO of the same function at 7.5 ns"

# Targets of the grade's plan, set before its sign-off run (Sesia-VEC
# implementation specification, section 13.4): the offset cells, setup and
# hold repair as the only cells added, no cell removed, only resized cells
# moved.
[[goal]]
figure = "cells_added"
max    = 350

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 250

[[goal]]
figure = "cells_resized"
max    = 250

[[goal]]
figure = "nets_rerouted"
max    = 1500

# ============================================================================
# Faults
# ============================================================================

# ECO 3's planted fault on the same sources: clamps that follow the
# pc_iso_en pin outside scan mode, which the power run's events must catch
# at the grade's period too
[[fault]]
patch = "tests/faults/eco3_pin_isolation.patch"
build = "make eco3-src"
fails = "bench"
