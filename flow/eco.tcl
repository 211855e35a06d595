# ----------------------------------------------------------------------------
# eco.tcl - timing repair on the routed database
# ----------------------------------------------------------------------------

set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_dont_touch [get_cells {u_iso* u_clock_gate.u_cell}]
set old_cells [cell_names]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# ============================================================================
# Timing of the routed layout
# ============================================================================

extract_routed
report_corner_slacks eco_start

# ============================================================================
# Repair
# ============================================================================

# The extraction here is nominal, and sign-off's slow corner takes 1.12 times
# its capacitance, so design repair keeps a margin below the limits

# Only new and resized cells may move: every placed cell is locked around
# the legalization and released after it
proc master_names {} {
    set names [dict create]
    foreach inst [$::block getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

remove_fillers
global_route -start_incremental
set before [master_names]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# A respin may keep cells out of the design repair (eco_repair_dont_use)
if {[info exists eco_repair_dont_use]} {
    set_dont_use $eco_repair_dont_use
}
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
if {[info exists eco_repair_dont_use]} {
    unset_dont_use $eco_repair_dont_use
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# A respin may repair hold in other modes too (eco_hold_modes), each with its
# own constraints from the folder of the stage's
if {[info exists eco_hold_modes]} {
    foreach mode $eco_hold_modes {
        read_sdc [file join [file dirname $::env(SDC)] $mode.sdc]
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    read_sdc $::env(SDC)
}

foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
assign_regions
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
connect_supplies

# Wires of every net on a new or resized cell are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new or resized, [dict size $touched] nets routed again"

file delete $results/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
if {[file exists $results/eco_congestion.rpt]} {
    error "the incremental global route leaves overflow, listed in eco_congestion.rpt"
}

# ============================================================================
# Detailed route, fill and supplies
# ============================================================================

detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
puts "antennas after the eco: $antennas"

filler_placement -prefix FILL_ $fill_cells
assign_regions
connect_supplies
check_placement
check_regions
check_supplies eco $old_cells

report_utilization eco
save_stage eco
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# ============================================================================
# Timing on extracted wires
# ============================================================================

extract_routed
report_corner_slacks eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

# A respin may report its other modes here too (eco_report_modes), each with
# its own constraints from the folder of the stage's
if {[info exists eco_report_modes]} {
    foreach mode $eco_report_modes {
        read_sdc [file join [file dirname $::env(SDC)] $mode.sdc]
        report_corner_slacks eco_$mode
    }
    read_sdc $::env(SDC)
}
