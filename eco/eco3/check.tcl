# ----------------------------------------------------------------------------
# check.tcl - timing and design rules of ECO 3 in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. eco1 common.tcl]

set mode  $::env(MODE)
set stage check_$mode

# ECO 3 may add no cell, so a violation stops it here instead of being
# repaired
extract_routed
report_corner_slacks $stage

set faults 0
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                -group_path_count 1000 -endpoint_path_count 1] {
            puts [format "$stage: %s %s %7.3f ns at %s" $corner $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
            incr faults
        }
    }
}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100 \
        -endpoint_path_count 1] {
    puts [format "$stage: hold %6.3f ns under the margin of %.2f ns at %s" [get_property $path slack] \
        $eco_hold_margin [get_full_name [get_property $path endpoint]]]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach kind {slew capacitance fanout} {
    incr faults [sta::max_${kind}_violation_count]
}

# The hold flop's own figures: its clock's arrival against pc_iso_q's, the
# latest over the corners and the earliest, and the worst slack of the paths
# that it launches and captures at each corner
set flop eco2_spare_b18_sdff
foreach pin [list $flop/CLK {u_power_ctrl.pc_iso_q$_DFF_PP1_/CLK}] {
    puts [format "$stage: clock arrival at %s latest %.3f ns, earliest %.3f ns" $pin \
        [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] arrival_min_rise]]
}
foreach corner $corners {
    set line [format "$stage: hold flop %-4s" $corner]
    foreach {check delay} {setup max hold min} {
        foreach {label option pin} [list launch -from CLK capture -to D] {
            set paths [find_timing_paths -path_delay $delay -scenes $corner $option $flop/$pin]
            set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            append line "  $check $label $slack"

            # In func the flop launches and captures at every corner; func_off
            # and shift hold its D or its loads constant
            if {$mode eq "func" && $slack eq "none"} {
                puts "$stage: the hold flop has no $check path at its $pin pin at the $corner corner"
                incr faults
            }
        }
    }
    puts $line
}
foreach delay {max min} {
    set fields [list -path_delay $delay -format full_clock_expanded -fields {slew cap fanout}]
    report_checks {*}$fields -from $flop/CLK
    report_checks {*}$fields -to $flop/D
    report_checks {*}$fields -through eco2_spare_b18_and2/X
}

if {$faults > 0} {
    error "$stage: $faults timing or design rule violations, and ECO 3 adds no cell to repair them"
}
puts "$stage: no violation"

if {[info exists ::env(FINAL)]} {
    save_stage eco
    write_def $results/final.def
    write_verilog -remove_cells $fill_cells $results/final.v
}
