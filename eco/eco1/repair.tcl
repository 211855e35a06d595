# ----------------------------------------------------------------------------
# repair.tcl - design rule and timing repair of ECO 1 in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode  $::env(MODE)
set stage repair_$mode

extract_routed
report_corner_slacks ${stage}_start

# ============================================================================
# Repair
# ============================================================================

# The release's margins: repair reads the layout tool's own extraction, which
# sits up to 0.06 ns above sign-off's on hold and 15% below it on load
hold_start_cells
global_route -start_incremental

# Only the nets into the ends under the hold margin may take a hold cell.
# Elsewhere the repair tried cells and took them out again, which left up to
# 61 nets of unchanged pins without their wires.
set ends [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 \
        -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set ends [get_full_name $pin] [get_nets -of_objects $pin]
    puts [format "$stage: hold %6.3f ns at %s" [get_property $path slack] [get_full_name $pin]]
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
dict for {pin net} $ends {
    unset_dont_touch $net
}
set kept {}
if {[llength [info procs set_aside_wires]]} {
    set kept [set_aside_wires [lsort -unique [lmap net [dict values $ends] {$block findNet [get_full_name $net]}]]]
}

repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

foreach net $held {
    $net setDoNotTouch 0
}

set cells [place_new_cells]
if {[llength $kept]} {
    restore_wires $kept
}
connect_supplies
set nets [dict merge [touched_nets $cells] [unrouted_nets]]
if {[dict size $nets] > 0} {
    route_touched $stage $nets
} else {
    global_route -end_incremental
    puts "$stage: no new cells, no net routed again"
}
restore_fill $cells

finish_stage $stage

# ============================================================================
# Outputs of the last mode
# ============================================================================

if {[info exists ::env(FINAL)]} {
    save_stage eco
    write_def $results/final.def
    write_verilog -remove_cells $fill_cells $results/final.v
}

extract_routed
report_corner_slacks $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
