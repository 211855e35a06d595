# ----------------------------------------------------------------------------
# reports.tcl - slack by clock and utilization as the plan counts it
# ----------------------------------------------------------------------------

proc report_clock_slacks {stage} {
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
        if {[llength $worst] == 0} {
            puts [format "%s %-6s no paths" $stage $name]
            continue
        }
        set wns [get_property [lindex $worst 0] slack]
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $name -path_delay max -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set tns [expr {$tns + [get_property $path slack]}]
            incr failing
        }
        puts [format "%s %-6s WNS %8.3f ns  TNS %10.3f ns  failing ends %d" $stage $name $wns $tns $failing]
    }
}

# Standard-cell area (scan flops and clock gates included, fill left out)
# over the core area less the macros and their halos
proc report_utilization {stage} {
    set cells 0.0
    set boxes {}
    set core [$::block getCoreArea]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set margin [um $::halo]
            lappend boxes [list \
                [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
                [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }

    # Union of the halo boxes on the grid of their edges
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set blocked 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
            set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set blocked [expr {$blocked + double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) *
                                      ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    set scale [expr {double($::dbu) * $::dbu}]
    set free [expr {double([$core dx]) * [$core dy] - $blocked}]
    puts [format "%s utilization %.1f %% (cells %.0f um2, core less macros and halos %.0f um2, %d instances)" \
        $stage [expr {100.0 * $cells / $free}] [expr {$cells / $scale}] [expr {$free / $scale}] \
        [llength [$::block getInsts]]]
}
