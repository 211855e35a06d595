# ----------------------------------------------------------------------------
# hold.tcl - hold repair of the 133 MHz grade in one mode
# ----------------------------------------------------------------------------

# Hold cells on the nets into the ends under the layout stages' margin, at
# both corners with the grade's constraints of MODE, with setup kept
# (Sesia-VEC implementation specification, section 13.3).  Every other net
# is dont_touch, so that the repair does not try cells elsewhere.
source [file join [file dirname [info script]] common.tcl]

set mode  $::env(MODE)
set stage hold_$mode

extract_and_constrain
report_corner_slacks ${stage}_start

record_start_cells
protect_cells
lock_placed_cells
global_route -start_incremental

set ends [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 \
        -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set ends [get_full_name $pin] [get_nets -of_objects $pin]
    puts [format "$stage: hold %6.3f ns at %s" [get_property $path slack] [get_full_name $pin]]
}
puts "$stage: [dict size $ends] ends under the margin of $eco_hold_margin ns"
if {[dict size $ends] > 0} {
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    dict for {pin net} $ends {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK"} {
            $db_net setDoNotTouch 0
        }
    }
    repair_timing -hold -hold_margin $eco_hold_margin
}
release_protection

set cells [place_changed_cells $stage]
connect_supplies
route_changed $stage $cells
restore_fill $cells
finish_grade_stage $stage

extract_routed
report_corner_slacks $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
