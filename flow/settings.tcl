# ----------------------------------------------------------------------------
# settings.tcl - layout settings of sesia_vec by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Kit and libraries
# ============================================================================

set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist

# LEFs of the open flow platform, which sign-off reads.  The kit's own
# technology LEF names its top via rules viaTop1Array and viaTop2Array, so a
# DEF written with it cannot be read against the platform's.  The platform's
# file has no TopMetal2 wide-line spacing table (TM2.bR), so the grid keeps
# that spacing by its strap settings.
set tech_lef     $platform/lef/sg13g2_tech.lef
set cell_lef     $platform/lef/sg13g2_stdcell.lef
set sram_lef     $platform/lef/$sram_master.lef
set slow_libs    [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set typ_libs     [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set fast_libs    [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

set top          sesia_vec
set threads      8
set site         CoreSite
set site_width   0.48
set row_height   3.78

# Correlated wire values of the kit's open flow platform
set rc_script    $platform/setRC.tcl

# Cut resistances of the technology LEF in ohms.  The platform's wire values
# put a tenth of them into the database for the placement estimates, so
# every extraction sets them again first, as the sign-off's extraction does.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Cells kept out of repair and placement
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ============================================================================
# Floorplan
# ============================================================================

# Macro and halo
set macro_width   784.48
set macro_height  191.34
set halo          5.0

# Core width: two macro columns flush with the core edges and the center
# column of lanes, operand registers and output buffer between their halos.
# 2 x 784.48 + 2 x 5 + 613.1 = 2192.06, snapped up to 4,567 sites
# (2,192.16 um, a center column of 613.20 um): the width that the die area
# goal leaves at the stack's height.
set center_width  613.1

# Always-on band: 325 signal pins per side edge, on Metal3 and Metal5 with
# each layer at every second 0.42 um track, take 325 x 0.42 = 136.5 um.
# 40 rows (151.2 um) leave about 7 um at each end of the pin column, and
# offer the through bus and the band's other nets 630 usable horizontal
# tracks, of which up to 517 are taken at the west edge of the center
# column.
set band_rows     40

# Channels: row 0 faces south into 8 rows (30.24 um) above the band, pin
# edges of rows 1/2, 3/4 and 5/6 face each other across 16 rows (60.48 um),
# and the back-to-back edges and the north edge keep one halo.
# Every net of a channel leaves through its mouth on Metal3 or Metal5, since
# no vertical signal layer crosses a macro.  At the routing stage's shares
# (0.20 on Metal3, 0.05 on Metal5) a channel carries (0.80 + 0.95) / 0.42 =
# 4.17 nets per um of height.  With the channel trees, at most 230 nets
# cross a mouth between pin edges and 115 a row 0 mouth, 91% of the usable
# tracks of 16 rows (252) and 8 rows (126); 15 rows overflowed (run 7).
set channel_rows_south   8
set channel_rows_shared  16
set back_gap             $halo

# Core to die margin in sites and rows, so that the die corner stays on the
# track origin.
set margin_sites  21
set margin_rows   3

# Utilization (cell area over the core less macros and halos) that the
# outline was sized for, and the drift that the floorplan check accepts
# before the outline must be sized again
set utilization_target     52.0
set utilization_tolerance  5.0

# Macro rows from the south, the same in both columns unless a column turns
# its own (column_orients), and the banks of each column from the south ("-"
# leaves a row empty)
set macro_orients {R0 MX R0 MX R0 MX R0}
set macros_per_column 7
set macro_columns {west {0 1 2 3 4 5 6} east {7 8 9 10 11 12 13}}
set column_orients {}

# Rows of capture registers at each pin edge
set capture_rows  2

# Instances found by query (separators of flat names may be "." or "/")
set switched_prefix  u_canceller
set macro_pattern    {g_bank\[([0-9]+)\][./]u_bank[./]u_sram[./]u_macro$}
set capture_pattern  {g_bank\[([0-9]+)\][./]u_bank[./]capture_q(_reg)?\[([0-9]+)\]}
set capture_pin      A_DOUT
set clock_gate_pattern {^u_clock_gate[./]}
set clamp_pattern    {^u_iso}
set clamp_data_pin   A

# Names that synthesis gives cells of no register, at the top or inside the
# canceller (their domain is checked against their neighbours)
set anonymous_pattern {(^|/)_[0-9]+_$}

# Routing tracks of the cell grid: 0.48 um across the sites, 0.42 um along
# the rows.  The platform's defaults miss the cells' pins.
set track_x_pitch 0.48
set track_y_pitch 0.42

# Pins: side edges on Metal3 and Metal5, south edge on Metal2 and Metal4.
# Side pins take the slots {track layer} in turn, one period of
# side_pin_period tracks after another: Metal3 on even tracks and Metal5 on
# odd ones, so that successive pins are one track (0.42 um) apart.
set side_pin_layers   {Metal3 Metal5}
set side_pin_slots    {{0 Metal3} {1 Metal5}}
set side_pin_period   2
set south_pin_layers  {Metal2 Metal4}

# West and east pin order from the south: the through bus lowest, the symbol
# interface nearest the switched region.
set west_pins  {tb_in_valid tb_in_data* sym_in_valid sym_in_ready sym_in_type* sym_in_data*}
set east_pins  {tb_out_valid tb_out_data* sym_out_valid sym_out_ready sym_out_type* sym_out_data*}

# Port registers stand this far in from the side edges.  Their inputs get
# hold cells, since input delays start at 0 ns from the mean clock arrival,
# and the column keeps room for them between the pins and the registers:
# 258 west registers in 40 rows take 7 cells of 3.84 um a row.  Placed
# beyond the registers instead, the hold cells overflowed the west end of
# the band in global routing.
set port_hold_column  26.88

# South pins in the middle of the edge, next to the clock gate
set south_center_pins {pc_iso_en pc_clk_en pc_rst_n rst_n clk txclk tx_rst_n scan_mode scan_en}

# ============================================================================
# Power grid
# ============================================================================

set power_net      VDD
set switched_net   VDD_SW
set ground_net     VSS

# Metal1 rails.  The band has an even number of rows, so the rail on its
# edge is VSS, shared by both domains.
set rail_width     0.44
set grid_region_overlap 0.7

# Rail vias to TopMetal1 are kept two cuts wide: at the strap's full width the
# via stack blocks a dozen Metal2 and Metal4 tracks at every rail.
set rail_via_columns 2

# TopMetal1 straps north to south, in pairs, the same in both regions so that
# the VSS straps run on across the band edge
set tm1_width      6.0
set tm1_spacing    4.0
set tm1_pitch      75.6
set tm1_offset     20.0

# TopMetal2 straps east to west in pairs.  Lines wider than 5 um keep 5 um
# apart where they run side by side for over 50 um (TM2.bR), so pairs are
# 6 um apart and 74 um from the next pair.  The platform's technology LEF has
# no such rule, so the grid stage checks these values itself.  An offset is
# the first strap's centre above the core's south edge.  The grid keeps the
# taps' 10 um and the wide-line spacing free at both edges: on the 1,723.68 um
# core the last switched pair ends at 1,701 um, 12.68 um below the north taps
# (from 200 um, the last pair ran into the north taps, whose vias then
# shorted its own), and the band's first strap starts 5 um above the south
# taps.
set tm2_width      10.0
set tm2_spacing    6.0
set tm2_pitch      100.0
set tm2_wide_width    5.0
set tm2_wide_spacing  5.0
set tm2_offset_band      20.0
set tm2_offset_switched  180.0

# Metal5 straps over each macro: in R0, VDD_SW at 15 um crosses the short
# VDD! pins (0 to 38.8 um), VSS 10 um above it crosses VSS!, and the pair
# 100 um higher crosses VDDARRAY! (45.5 um up).  MX takes VSS first from
# 64.34 um (straps centred at 64.34, 74.34, 164.34 and 174.34 um), 2 um
# short of the mirror of R0 (66.34 um) but over the same pins: VDDARRAY! up
# to 145.9 um and VDD! from 152.5 um.
set m5_width       2.0
set m5_spacing     8.0
set m5_pitch       100.0
set m5_offset_r0   15.0
set m5_offset_mx   64.34

# Macro supply pins
set sram_power_pins   {VDD! VDDARRAY!}
set sram_ground_pins  {VSS!}

# Supply entry on TopMetal2 at the die edge: taps over TopMetal1 straps,
# spread evenly along the edge
set tap_count_north   {VDD_SW 4 VSS 3}
set tap_count_south   {VDD 4 VSS 3}
set tap_width         20.0
set tap_depth         10.0

# ============================================================================
# Scan
# ============================================================================

# Plain flops and their scan twins
set scan_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_1
}
set scan_enable_port  scan_en

# Chains by domain and clock: index range and clock source
set switched_chains   {0 17}
set band_chains       {18 21}
set tx_chains         {22 23}
set max_chain_length  300

# Cells that pass a chain on between two flops after repair
set repeater_pattern  {sg13g2_buf_* sg13g2_dlygate*}

# Switched chains end on the A input of the clamp that carries the
# canceller's scan output (index in brackets)
set scan_clamp_pattern {u_iso[^./]*scan[^./]*\[([0-9]+)\].*u_and$}

# Every chain then ends on the A input of its scan output gate, which
# scan_mode opens (index in brackets)
set scan_gate_pattern  {^u_scan_gate\[([0-9]+)\].*u_and$}

# A synchronizer's first stage must not end a chain
set sync_first_pattern {sync_q(_reg)?\[0\]}

# Flops whose names match this expression neither start nor end a chain
# (empty for none)
set scan_end_exclude   {}

# ============================================================================
# Placement
# ============================================================================

set place_density     0.60
set signal_layers     Metal2-Metal5
set clock_layers      Metal2-Metal5

# Shares of global routing capacity held back per layer.  Most is held back
# on Metal2 and Metal3, which carry the pin access, so that detailed routing
# of this kit stays short.
set layer_adjustment  {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Buffer trees of nets with many loads (scan enable, resets, wide enables),
# at the kit's fanout limit of 8.  Channel trees (flow/trees.tcl) remove the
# buffers of synthesis first, give every net with loads in two or more
# channels a tree too, root each net once at the mouth of each channel that
# it loads, and put a tie cell next to each tie load.  On the outline of
# attempt a they cut the nets across the worst mouth from 233 to 205
# (run 7).
set tree_min_fanout   64
set tree_min_channels 2
set channel_trees     1
set tree_fanout       8
set tree_buffer       sg13g2_buf_4
set tie_pattern       sg13g2_tie*
set tie_cells         {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}

# Setup repair after design repair
set place_repair_timing 0

# ============================================================================
# Global route
# ============================================================================

set groute_iterations 50

# ============================================================================
# Clock tree
# ============================================================================

# Buffer of the ports under case analysis, which the port buffering skips
set port_buffer       sg13g2_buf_4

# Liberty's fanout limit of 8 binds the clock nets too, so a leaf cluster
# holds at most 8 sinks.
set cts_cluster_size  8
set cts_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Hold is repaired once, after the tree, at the fast corner: 0.08 ns at the
# registers and ports, 0.1 ns at the SRAM inputs.  The routed and extracted
# design keeps about 0.02 ns of that at the port registers.  A repair on the
# global routes instead moved the overflow of the next route into the macro
# corners.
set setup_margin      0.0
set hold_margin       0.08
set sram_hold_margin  0.1

# Hold uncertainty of every clock in the constraints
set hold_uncertainty  0.05

# ============================================================================
# Routing
# ============================================================================

# Shares held back in the global route of the routing stage.  After the
# tree, the placement's shares left 700 to 1,200 tracks of overflow at the
# channel mouths and in the centre column.  Lower shares and routing without
# timing weights leave none or one or two tracks at the macro corners, such
# as the east row 0 mouth, where bank 7's capture nets leave the channel.
set route_layer_adjustment {Metal2 0.30 Metal3 0.20 Metal4 0.05 Metal5 0.05}

# The trial global route of the placed design holds back the same shares, so
# that it predicts the routing stage: with the placement's shares it showed
# 3,367 tracks of overflow on a layout that the routing stage's own global
# route took with none (run 6).
set trial_layer_adjustment $route_layer_adjustment
set route_critical_nets    0

# The ECO on the routed database repairs hold to the clock tree stage's
# margin at the ports and registers, on the layout tool's own extraction,
# which read hold 0.06 ns below sign-off's at the pc_rst_n input (run 6)
set eco_setup_margin  0.0
set eco_hold_margin   0.08

# Capacitance and slew margins of the ECO's design repair, in percent: two
# capture register outputs of 274 and 269 fF here read 305 and 301 fF at
# sign-off's slow corner, over the limit of 300 fF
set eco_cap_margin    15
set eco_slew_margin   15

set antenna_diode     sg13g2_antennanp
set antenna_margin    10

# Plain fill only: the decap cells break Metal1 spacing (M1.b)
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
