# ----------------------------------------------------------------------------
# route.tcl - global and detailed routing, antennas and fill
# ----------------------------------------------------------------------------

set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_dont_touch [get_cells {u_iso* u_clock_gate.u_cell}]
set old_cells [cell_names]

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# The router writes its congestion report only where overflow is left, and
# detailed routing starts only without it
proc check_overflow {step} {
    if {[file exists $::results/route_congestion.rpt]} {
        error "$step leaves global route overflow, listed in route_congestion.rpt"
    }
}

# Overflow markers that the clock tree stage's trial route left in the
# database would be written into this route's report even when it ends
# clean, so they are removed first.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
file delete $results/route_congestion.rpt
global_route -verbose \
    -congestion_iterations $groute_iterations \
    -critical_nets_percentage $route_critical_nets \
    -congestion_report_file $results/route_congestion.rpt \
    -guide_file $results/route.guide
check_overflow "global route"

estimate_parasitics -global_routing
report_corner_slacks global_route

# ============================================================================
# Antennas
# ============================================================================

global_route -start_incremental
release_fences
repair_antennas $antenna_diode -ratio_margin $antenna_margin
restore_fences
assign_regions
detailed_placement
connect_supplies
global_route -end_incremental
check_overflow "antenna repair"
set antennas_global [check_antennas -report_file $results/antenna_global.rpt]
puts "antennas after global route and repair: $antennas_global"

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $results/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "antennas after detailed route: $antennas"

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement -prefix FILL_ $fill_cells
assign_regions
connect_supplies
check_placement
check_regions

check_supplies route $old_cells

report_utilization route
save_stage route

# ============================================================================
# Timing on extracted wires
# ============================================================================

# After the DEF is written: extraction drops the router's patches
extract_routed
report_corner_slacks route
report_clock_branches route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
