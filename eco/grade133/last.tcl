# ----------------------------------------------------------------------------
# last.tcl - repair of the last paths that the sign-off fails (grade stage)
# ----------------------------------------------------------------------------

# The endpoints of LAST_PATHS get a repair of their own, aimed at a margin
# that covers the gap between the layout tool's extraction and the
# sign-off's on those paths: cells of their worst path take a larger drive
# of the same function, the slowest stage first.  Protected cells stay as
# they are (Sesia-VEC implementation specification, section 13.3).  The
# long branches of BRANCHES get a buffer next to their driver.
source [file join [file dirname [info script]] common.tcl]

set mode  $::env(MODE)
set stage last_$mode

extract_and_constrain
report_corner_slacks ${stage}_start

# The table: endpoint, margin and reason
set ends {}
set handle [open $::env(LAST_PATHS)]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
        error "$stage: $::env(LAST_PATHS): a line that is not endpoint, margin and reason: $line"
    }
    lappend ends [lrange $fields 0 1]
}
close $handle
if {![llength $ends]} {
    error "$stage: $::env(LAST_PATHS) lists no endpoint"
}

record_start_cells
protect_cells
global_route -start_incremental

# Each cell of the path's worst stages whose function comes in a larger
# drive is taken one drive up, the slowest stage first, one at a time and
# timed again, until the endpoint reaches its margin or no stage can grow
set sizes 0
foreach entry $ends {
    lassign $entry end margin
    set pin [exact_pin $end]
    for {set step 0} {$step < 20} {incr step} {
        set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
        if {$path eq ""} {
            error "$stage: no path ends at $end"
        }
        set slack [get_property $path slack]
        puts [format "$stage: %s at %.3f ns, aimed at %.2f ns" $end $slack $margin]
        if {$slack >= $margin} {
            break
        }

        # Stages of the path by their delay: a cell's output pin less the
        # point before it
        set stages {}
        set before ""
        foreach point [get_property $path points] {
            set arrival [get_property $point arrival]
            set point_pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $point_pin]
            if {$before ne "" && [llength $cell] && [get_property $point_pin direction] eq "output"} {
                lappend stages [list [expr {$arrival - $before}] $cell]
            }
            set before $arrival
        }
        set grown 0
        foreach entry [lsort -real -decreasing -index 0 $stages] {
            lassign $entry delay cell
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || ![regexp {^(.+)_([0-9]+)$} $master -> family drive]} {
                continue
            }
            set larger [$db findMaster ${family}_[expr {2 * $drive}]]
            if {$larger eq "NULL"} {
                continue
            }
            replace_cell $cell [$larger getName]
            puts [format "$stage: %s %s -> %s (stage of %.3f ns)" [get_full_name $cell] $master [$larger getName] $delay]
            incr sizes
            set grown 1
            break
        }
        if {!$grown} {
            error [format "$stage: %s stays at %.3f ns: no stage of its path can take a larger drive" $end $slack]
        }
    }
}
puts "$stage: $sizes cells resized"

# Branch buffers: each next to its net's driver, before the listed loads
set branches 0
if {[info exists ::env(BRANCHES)]} {
    set handle [open $::env(BRANCHES)]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "$stage: $::env(BRANCHES): a line that is not net, loads, buffer and reason: $line"
        }
        lassign $fields net_name loads buffer_cell
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "$stage: no net $net_name"
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            error "$stage: $net_name has [llength $drivers] drivers"
        }
        lassign [[lindex $drivers 0] getAvgXY] - x y
        set pins [lmap load $loads {exact_pin $load}]
        foreach load $loads pin $pins {
            if {[get_full_name [get_nets -of_objects $pin]] ne $net_name} {
                error "$stage: $load is not on $net_name"
            }
        }
        set buffer [db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name g133_last_branch_$branches -net_name ${net_name}_branch_$branches]]
        puts "$stage: [$buffer getName] ($buffer_cell) on $net_name before $loads"
        incr branches
    }
    close $handle
}
puts "$stage: $branches branch buffers"
release_protection

set cells [place_changed_cells $stage]
connect_supplies
route_changed $stage $cells
restore_fill $cells
finish_grade_stage $stage

extract_routed
report_corner_slacks $stage
foreach entry $ends {
    report_checks -path_delay max -to [exact_pin [lindex $entry 0]] -format full_clock_expanded -fields {slew cap fanout}
}
