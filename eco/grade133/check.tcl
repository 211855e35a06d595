# ----------------------------------------------------------------------------
# check.tcl - timing and design rules of the 133 MHz grade in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode  $::env(MODE)
set stage check_$mode

# A violation stops the ECO here; it is mended at its cause in the stage
# that left it
extract_and_constrain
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

# The offset as built: the capture registers' clock against the other
# switched registers' at each corner
report_group_arrival $stage capture [capture_clock_pins]
report_group_arrival $stage "other switched" [other_switched_clock_pins]
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} \
        -to [get_pins -hierarchical *capture_q*/D]
    report_checks -path_delay $delay -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} \
        -from [get_pins -hierarchical *capture_q*/CLK]
}

if {$faults > 0} {
    error "$stage: $faults timing or design rule violations"
}
puts "$stage: no violation"

if {[info exists ::env(FINAL)]} {
    save_stage eco
    write_def $results/final.def
    write_verilog -remove_cells $fill_cells $results/final.v
}
