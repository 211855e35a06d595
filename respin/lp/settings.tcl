# ----------------------------------------------------------------------------
# settings.tcl - layout settings of the low-power respin
# ----------------------------------------------------------------------------

# ============================================================================
# Spare clusters
# ============================================================================

# Clusters of release 1.2's cells go on free sites after the last global
# placement, so that the band's ends get their own clusters within the reach
set spare_script  [file join [file dirname [info script]] spares.tcl]
set spare_prefix  lp_spare_
set spare_reach   150.0
set spare_margin  3.0

# The port buffers fill the hold columns at the band's ends, so a cluster
# there pushed them past the port registers, whose rows then overflowed in
# global routing: the columns get 10 more sites for the ends' clusters
set port_hold_column  31.68

# ============================================================================
# Clock tree
# ============================================================================

# The clock gate (slgcp_1) drove the wire across the band to the switched
# branch's first buffer alone, 211 to 261 ps of slew at the slow corner, so
# a buffer of its own stands beside it in the band
set gate_buffer  sg13g2_buf_8

# The tree builder left nets between its own buffers at up to 180 ps
# (extracted, slow corner); their drivers go up a size where the placement
# estimate reads more than 110 ps
set clock_net_slew  0.110

# The tree builder left the txclk root driving a buffer across the band at
# 205 ps and register-group gates driving their first buffers at up to
# 190 ps (extracted, slow corner), so no wire of the tree may run far between
# its cells, and each gate's first buffer moves beside it once the tree is
# built.  At 400 um, a net of its own reached a buffer 408 um away at 234 ps,
# so the limit is 300 um.
set cts_options   {-distance_between_buffers 300}

# It also left the txclk port, which the constraints drive from a buf_4,
# driving two level-one buffers up to 150 um away at 158 ps (extracted, slow
# corner), so the derivative's clock roots stand beside the clock pins whose
# loads lie farther than 100 um
set clock_root_reach  100.0
set tree_scripts  [list [file join [file dirname [info script]] .. .. derivative m7 clock_roots.tcl] \
                        [file join [file dirname [info script]] .. .. derivative m7 gate_roots.tcl]]

# The global placer left the store's capture gates in the centre of the die,
# far from their registers, so each register group gate moves to its
# registers ahead of the tree builder
set pre_tree_scripts  [list [file join [file dirname [info script]] gate_places.tcl]]

# Each macro's write data now comes from a gate beside it, so its hold path
# is short: the tree stage repairs the SRAM inputs to 0.15 ns, which leaves
# more than the routed 0.1 ns after extraction
set sram_hold_margin  0.15

# The placement estimates lead the wires into the macro channels round the
# macros and read up to 0.31 ns more hold slack at the SRAM inputs than the
# extraction; the global route's wires read within 0.02 ns on average
set cts_hold_parasitics global_routing

# ============================================================================
# Routing
# ============================================================================

# The stage log of the ECO also times func_off and shift
set eco_report_modes {func_off shift}

# The kit's Liberty reads the new layouts slower than the sign-off's: with the
# fill bounded, a scan output's hold in shift at the fast corner read -0.027
# ns (release 2.4) and -0.026 ns (release 3.4) where the sign-off's read at
# least +0.0001 ns, so the ECO also repairs hold in shift.
set eco_hold_modes {shift}

# A buf_1 that the ECO's design repair put on a capture register output
# (bank 13) drove 303.3 fF at the sign-off's slow corner once routed, over its
# limit of 300 fF, where the repair's estimate had left it under the 15%
# margin
set eco_repair_dont_use sg13g2_buf_1

# The global route of the routing stage ended on one track of overflow at a
# west channel mouth after 50 passes
set groute_iterations 100

# With the tree's macro leaves regrouped, the routing stage's global route
# stopped on one Metal4 edge over its adjusted capacity at the west end of
# the channel of rows 1 and 2, where the edge still had free tracks, so the
# respin holds no Metal4 back.  A Metal5 share of 0.05 leaves one edge above
# the band at x = 1,469 um a track over, with free tracks, so no Metal5 is
# held back either.  With the group gates beside their registers, a Metal2
# share of 0.30 left one vertical edge a track over where the band's rows
# meet the die's west edge or the east column (y = 1,087 um), with free
# tracks, so 0.25 of Metal2 was held back.  On the layout of release 2.4 that
# share and 0.20 of Metal3 left one Metal2 and one Metal3 edge a track over
# their adjusted capacity, each with free tracks, so 0.20 of Metal2 and 0.15
# of Metal3 are held back.
set route_layer_adjustment {Metal2 0.20 Metal3 0.15 Metal4 0.0 Metal5 0.0}
