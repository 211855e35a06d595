# ----------------------------------------------------------------------------
# settings.tcl - layout settings of the seven-macro derivative
# ----------------------------------------------------------------------------

# Release 2.0's own settings come first, so that the derivative follows its
# spares, clock tree and routing as they stand; only what the larger macro
# and the new outline change is set again below.
source [file join [file dirname [info script]] .. .. respin lp settings.tcl]

# ============================================================================
# Kit and libraries
# ============================================================================

set sram_master  RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef     $platform/lef/$sram_master.lef
lset slow_libs 1 $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
lset typ_libs  1 $kit_ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
lset fast_libs 1 $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib

# ============================================================================
# Floorplan
# ============================================================================

set macro_width   784.48
set macro_height  336.46

# Banks 0 to 3 in the west column, pin edges in facing pairs (MX below R0)
# across two shared channels.  The east column leaves its second row empty
# and turns bank 5 to face south, so that banks 4 and 5 face each other
# across 420 um of open placement area, and bank 6 alone faces bank 5's back
# across the upper channel.
set macro_orients   {MX R0 MX R0}
set macro_columns   {west {0 1 2 3} east {4 - 5 6}}
set column_orients  {east {MX - R0 R0}}

# Channels between facing pin edges: 21 rows (79.38 um) each is what the
# die area and aspect goals leave the west column's two channels, for about
# 295 nets across each mouth (section Routing)
set channel_rows_shared  {21 21}

# Core width: 2 x 784.48 + 2 x 5 + 438.0 = 2016.96 um (4,202 sites), the
# narrowest whose die keeps 1.2 to 1 at the stack's height of 443 rows
set center_width  438.0

# 128 capture registers per bank, four rows of 32 under the 64 read-data pins
set capture_rows     4
set capture_pattern  {g_bank\[([0-9]+)\][./]u_bank[./]capture_(low|high)_q(_reg)?\[([0-9]+)\]}

# ============================================================================
# Power grid
# ============================================================================

# Metal5 straps over the 1024x64 macro: R0 keeps 15 um (VDD_SW over the short
# VDD! pins, 0 to 38.8 um).  MX takes VSS first from 9.46 um, so that the
# last VDD_SW strap, at 319.46 um, crosses the mirrored short VDD! pins
# (297.6 to 336.5 um) and the others VDDARRAY! (up to 291.0 um).
set m5_offset_r0   15.0
set m5_offset_mx   9.46

# ============================================================================
# Scan
# ============================================================================

# The capture registers are clocked behind their offset cells, and a port
# register's skew is held to the mean clock arrival, so no capture register
# may start or end a chain
set scan_end_exclude  $capture_pattern

# ============================================================================
# Clock tree
# ============================================================================

# The narrower band left the txclk root driving four buffers up to 900 um
# away at 208 ps (extracted, slow corner), so no wire of the tree may run
# far between its cells.  At 400 um, a net of its own reached macro 6's two
# clock leaves 416 um away at 160 ps in release 3.4's layout, so the limit
# is 350 um (300 um left the gated skew at 0.299 ns).
set cts_options  {-distance_between_buffers 350}

# At the respin's aim of 110 ps on the placement estimates, a net between
# two of the tree's own buffers read 157 ps (extracted, slow corner), so the
# derivative aims at 90 ps
set clock_net_slew  0.090

# Scripts on the built tree: input buffers and clock roots beside their
# pins, each register group gate's first buffer beside it, then the capture
# groups' clock offset
set tree_scripts [list \
    [file join [file dirname [info script]] port_buffers.tcl] \
    [file join [file dirname [info script]] clock_roots.tcl] \
    [file join [file dirname [info script]] gate_roots.tcl] \
    [file join [file dirname [info script]] offsets.tcl]]

# An input buffer or first clock tree cell farther than this from its pin
# is brought into the band beside it (the band is 151 um high, and release
# 2.0's buffers stood 163 um from their pins)
set port_reach  200.0

# A clock root goes beside its port's pin where the port's loads lie farther
# than this from it
set clock_root_reach  200.0

# The 1024x64 read (A_CLK to A_DOUT up to 7.58 ns at the slow corner) does
# not fit the cycle, so each capture clock gate drives its registers'
# subtree through two delay cells.  One dlygate4sd1_1 gave 0.216 ns at the
# slow corner, under the 0.30 to 0.50 ns wanted.
set offset_cells  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}

# ============================================================================
# Routing
# ============================================================================

# Shares held back in both global routes.  The channel mouths between pin
# edges carry up to 297 nets in 21 rows, which the release's shares (0.20 on
# Metal3, 0.05 on Metal5) leave 331 tracks for; these leave over 359.  Higher
# shares leave single edges a track over their adjusted capacity, with free
# tracks: Metal2 at 0.25 one vertical edge at bank 5's east corner and at
# 0.20, in the ECO stage's incremental route, one at the die's east edge
# above the band, Metal3 at 0.10 three edges of the west column's row 0 and 1
# mouth at x = 780 um, and at 0.05, in the ECO stage's incremental route,
# four edges at x = 140 um beside the through bus's input pins, where the
# ECO puts 237 hold buffers on tb_in_data paths.  The clock tree's trial
# route keeps 0.25 of Metal2 and 0.10 of Metal3.
set route_layer_adjustment {Metal2 0.15 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set trial_layer_adjustment {Metal2 0.25 Metal3 0.10 Metal4 0.0 Metal5 0.0}
