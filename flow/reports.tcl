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

# Setup and hold by clock at each corner of the session
proc report_corner_slacks {stage} {
    foreach corner $::corners {
        foreach clock [get_clocks *] {
            set name [get_name $clock]
            set line [format "%s %-4s %-6s" $stage $corner $name]
            foreach {check delay} {setup max hold min} {
                set worst [find_timing_paths -path_group $name -path_delay $delay -scenes $corner -group_path_count 1]
                if {[llength $worst] == 0} {
                    append line [format "  %s no paths" $check]
                    continue
                }
                set tns 0.0
                set failing 0
                foreach path [find_timing_paths -path_group $name -path_delay $delay -scenes $corner -slack_max 0 \
                        -group_path_count 1000000 -endpoint_path_count 1] {
                    set tns [expr {$tns + [get_property $path slack]}]
                    incr failing
                }
                append line [format "  %s WNS %7.3f TNS %9.3f ns (%d)" $check [get_property [lindex $worst 0] slack] $tns $failing]
            }
            puts $line
        }
    }
}

# Insertion delay and skew of each branch of the trees at each corner: the
# late arrival of the rising edge at every register and macro clock pin,
# grouped by clock, region and through-bus stage
proc report_clock_branches {stage} {
    set branches {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set branch [expr {[is_macro $inst] ? "sram" : [[$inst getRegion] getName]}]
        if {[regexp {stage([12])_} $name -> number]} {
            append branch "/stage$number"
        }
        foreach corner $::corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
            foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
                dict lappend branches "$clock $branch $corner" $late
            }
        }
    }
    foreach key [lsort [dict keys $branches]] {
        lassign $key clock branch corner
        set times [dict get $branches $key]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%s clock %-6s %-17s %-4s %5d pins  insertion %6.3f to %6.3f (mean %6.3f) ns  skew %6.3f ns" \
            $stage $clock $branch $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    }
}

# Buffers of each clock network by the region that they stand in, counted
# from the clock ports through buffers and the clock gate
proc report_clock_cells {stage} {
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set counts [dict create]
        set nets [list [[$::block findBTerm $name] getNet]]
        set seen [dict create]
        while {[llength $nets] > 0} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] && ![regexp $::clock_gate_pattern [plain_name $inst]]} {
                    continue
                }
                if {[dict exists $seen $inst]} {
                    continue
                }
                dict set seen $inst 1
                set outputs [output_nets $inst]
                if {[llength $outputs] == 0} {
                    continue
                }
                dict incr counts "[[$inst getRegion] getName] [$master getName]"
                lappend nets {*}$outputs
            }
        }
        dict for {key count} $counts {
            puts [format "%s clock %-6s cells %-10s %-16s %5d" $stage $name {*}$key $count]
        }
    }
}

# Extraction with the technology LEF's cut resistances
proc extract_routed {} {
    foreach {layer ohms} $::cut_resistances {
        [$::tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}
