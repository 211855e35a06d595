# ----------------------------------------------------------------------------
# offsets.tcl - late clock of the capture registers
# ----------------------------------------------------------------------------

# Sourced by the clock tree stage on the built tree, before timing repair.
# The delay cells go at the output (GCLK) of each capture clock gate, ahead
# of the subtree that the tree builder hung there.  The gate itself stays on
# the balanced tree, so the check of its enable keeps the timing that it was
# built with, and only the capture registers move late.

# Clock gate behind a register, through the buffers of its subtree
proc capture_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            return $driver
        }
        set inputs [input_nets $driver]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
}

# Exact name for a query, brackets escaped
proc exact_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Mean late arrival of the rising clock at a list of clock pins, by corner
proc mean_arrivals {pins} {
    set means {}
    foreach corner $::corners {
        set sum 0.0
        set count 0
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
            foreach {- late} [regexp -all -inline {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text] {
                set sum [expr {$sum + $late}]
                incr count
            }
        }
        lappend means $corner [expr {$count ? $sum / $count : 0.0}]
    }
    return $means
}

# ============================================================================
# Capture groups
# ============================================================================

set capture_gates [dict create]
set capture_pins {}
set other_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [$inst getMaster]
    if {[is_macro $inst]} {
        lappend macro_pins [get_pins [exact_name $name]/A_CLK]
        continue
    }
    if {![$master isSequential] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    if {[regexp $capture_pattern $name]} {
        set gate [capture_gate $inst]
        if {$gate eq ""} {
            error "no clock gate behind capture register $name"
        }
        dict incr capture_gates $gate
        lappend capture_pins [get_pins [exact_name $name]/CLK]
    } elseif {[is_switched_name $name]} {
        lappend other_pins [get_pins [exact_name $name]/CLK]
    }
}
puts "clock offset: [llength $capture_pins] capture registers behind [dict size $capture_gates] gates"

# ============================================================================
# Delay cells
# ============================================================================

set offset_count 0
foreach gate [lsort [dict keys $capture_gates]] {
    set box [$gate getBBox]
    set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    foreach cell $offset_cells {
        set gated [[$gate findITerm GCLK] getNet]
        set before [cell_names]
        insert_buffer -net [get_nets [exact_name [plain_name $gated]]] -buffer_cell $cell -location $location \
            -buffer_name m7_offset_$offset_count -net_name m7_offset_net_$offset_count
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                [$gate getRegion] addInst $inst
                foreach net [output_nets $inst] {
                    $net setSigType CLOCK
                }
            }
        }
        incr offset_count
    }
}
detailed_placement
puts "clock offset: $offset_count delay cells after [dict size $capture_gates] capture gates"

# ============================================================================
# Offset at each corner
# ============================================================================

estimate_parasitics -placement
set captured [mean_arrivals $capture_pins]
set others [mean_arrivals $other_pins]
set macros [mean_arrivals $macro_pins]
foreach corner $corners {
    puts [format "clock offset %-4s capture %.3f ns, other switched %.3f ns, macros %.3f ns, offset %.3f ns (%.3f ns to the macros)" \
        $corner [dict get $captured $corner] [dict get $others $corner] [dict get $macros $corner] \
        [expr {[dict get $captured $corner] - [dict get $others $corner]}] \
        [expr {[dict get $captured $corner] - [dict get $macros $corner]}]]
}
