# ----------------------------------------------------------------------------
# place.tcl - global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# ============================================================================
# First placement and scan chains
# ============================================================================

# The buffers of synthesis go first: their trees ignore the macro channels,
# so that a channel's loads hang on several buffers in the center column and
# their nets cross the channel mouth many times.  The trees below and design
# repair buffer the nets again.
if {$channel_trees} {
    set before [dict size [cell_names]]
    remove_buffers
    puts "synthesis buffers removed: [expr {$before - [dict size [cell_names]]}]"
}

# The placer's own buffering is kept off: its new cells join no region, and
# with both fences covering every row they would find no room.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
assign_regions

source $flow_dir/scan_stitch.tcl
assign_regions

# ============================================================================
# Placement of the stitched design
# ============================================================================

global_placement -timing_driven -keep_resize_below_overflow 0 -incremental -density $place_density
assign_regions

# Trees after the last global placement, so that their buffers stay in the
# zones of their loads
source $flow_dir/trees.tcl
build_fanout_trees

# A tie cell next to each of its loads, so that no constant crosses a
# channel mouth
if {$channel_trees} {
    foreach tie $tie_cells {
        repair_tie_fanout $tie
    }
    assign_regions
}

# Spare clusters of a respin (spare_script) on free sites, held in place
# before legalization
if {[info exists spare_script]} {
    source $spare_script
    assign_regions
}

estimate_parasitics -placement
report_clock_slacks global_placement

# ============================================================================
# Design repair
# ============================================================================

repair_design
assign_regions
detailed_placement
connect_supplies

estimate_parasitics -placement
report_clock_slacks repair_design

if {$place_repair_timing} {
    repair_timing -setup
    assign_regions
    detailed_placement
    connect_supplies
    estimate_parasitics -placement
    report_clock_slacks repair_timing
}

# ============================================================================
# Checks and reports
# ============================================================================

check_placement

# Macros fixed, inside the core and apart
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [plain_name $inst] not fixed inside the core"
    }
    foreach other $macro_boxes {
        lassign $other x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "macro [plain_name $inst] overlaps another"
        }
    }
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every end constrained and every register clocked
check_setup -verbose -unconstrained_endpoints -no_clock > $results/place_setup.rpt
set findings [file size $results/place_setup.rpt]

# A respin's spare flops (spare_prefix) have their clocks tied low on purpose
if {[info exists spare_prefix]} {
    set stream [open $results/place_setup.rpt]
    set findings 0
    foreach line [split [read $stream] \n] {
        if {[string trim $line] ne "" && ![string match "*$spare_prefix*" $line] &&
                ![string match "Warning: There are * unclocked register/latch pins." $line]} {
            incr findings
        }
    }
    close $stream
}
if {$findings > 0} {
    error "unconstrained ends or unclocked registers, listed in place_setup.rpt"
}

set stray 0
foreach name {always_on switched} {
    set region [$block findRegion $name]
    lassign [region_box $region] x0 y0 x1 y1
    foreach inst [$region getRegionInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
            incr stray
        }
    }
}
if {$stray > 0} {
    error "$stray cells lie outside their region"
}

report_utilization place
report_design_area
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

save_stage place

# Netlist with scan chains, trees and repair buffers, for equivalence
write_verilog $results/place.v
