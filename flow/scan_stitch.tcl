# ----------------------------------------------------------------------------
# scan_stitch.tcl - scan chains stitched by place
# ----------------------------------------------------------------------------

# Sourced by place.tcl after the first global placement.

set twins [lsort -unique [dict values $scan_map]]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Clock source of a flop: a port, or the output of the switched clock gate,
# through any clock gate of a register group
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [plain_name [lindex [$net getBTerms] 0]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        if {[regexp $::clock_gate_pattern [plain_name $inst]]} {
            return gated
        }
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
        }]
        if {[llength $inputs] != 1} {
            return [plain_name $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Output net of a flop's Q, made if Q drives nothing yet
proc q_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[plain_name $flop]_scan_q"]
        $q connect $net
    }
    return $net
}

# Cells left driving nothing after a port or pin is moved away
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![$net isSpecial]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            return
        }
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    set driver ""
                    break
                }
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

# ============================================================================
# Flops by domain and clock
# ============================================================================

set groups [dict create switched {} band {} tx {}]
foreach inst [$block getInsts] {
    if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
        continue
    }
    set domain [[$inst getRegion] getName]
    set clock [clock_source $inst]
    if {$domain eq "switched" && $clock eq "gated"} {
        set group switched
    } elseif {$domain eq "always_on" && $clock eq "clk"} {
        set group band
    } elseif {$domain eq "always_on" && $clock eq "txclk"} {
        set group tx
    } else {
        error "scan flop [plain_name $inst] in $domain on clock $clock fits no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $x $y $inst]
}

# ============================================================================
# Chains by place
# ============================================================================

# Each group is cut into columns of equal count, one chain per column,
# numbered from the west.  A chain climbs the west half of its column and
# comes down the east half, so it starts and ends near its south-edge pins.
set chains {}
foreach {group range} [list switched $switched_chains band $band_chains tx $tx_chains] {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set flops [lsort -integer -index 0 [dict get $groups $group]]
    set total [llength $flops]
    for {set column 0} {$column < $count} {incr column} {
        set from [expr {$column * $total / $count}]
        set to [expr {($column + 1) * $total / $count - 1}]
        set members [lrange $flops $from $to]
        set half [expr {[llength $members] / 2}]
        set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set order [lmap entry [concat $up $down] {lindex $entry 2}]

        # A synchronizer's first stage never ends a chain
        if {[regexp $sync_first_pattern [plain_name [lindex $order end]]]} {
            set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
        }
        dict set chains [expr {$first + $column}] $order
    }
}

# ============================================================================
# Chain ends
# ============================================================================

# Flops of scan_end_exclude never start or end a chain.  An excluded end
# gives its place to the nearest other flop of its chain.  A chain with no
# such flop borrows the nearest one from the closest chain of its group and
# gives back its own member nearest to it, which the lender stitches next
# to its nearest member, so every chain keeps its length.
proc end_flop {flop tail} {
    set name [plain_name $flop]
    expr {![regexp $::scan_end_exclude $name] && !($tail && [regexp $::sync_first_pattern $name])}
}

proc nearest {order indices point} {
    lassign $point x y
    set best ""
    foreach index $indices {
        lassign [[lindex $order $index] getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

if {$scan_end_exclude ne ""} {
    foreach range [list $switched_chains $band_chains $tx_chains] {
        lassign $range first last

        # Own flops first
        set short {}
        set short_chains {}
        for {set chain $first} {$chain <= $last} {incr chain} {
            set order [dict get $chains $chain]
            foreach tail {0 1} {
                set end [expr {$tail ? [llength $order] - 1 : 0}]
                if {[end_flop [lindex $order $end] $tail]} {
                    continue
                }
                set indices {}
                for {set index $tail} {$index < [llength $order]} {incr index} {
                    if {[end_flop [lindex $order $index] $tail]} {
                        lappend indices $index
                    }
                }
                if {$indices eq ""} {
                    lappend short $chain $tail
                    lappend short_chains $chain
                    continue
                }
                set index [nearest $order $indices [[lindex $order $end] getLocation]]
                set flop [lindex $order $index]
                set order [lreplace $order $index $index]
                if {$tail} {
                    lappend order $flop
                } else {
                    set order [linsert $order 0 $flop]
                }
                puts "scan chain $chain: [expr {$tail ? "last" : "first"}] place taken by [plain_name $flop]"
            }
            dict set chains $chain $order
        }

        # Borrowed flops
        foreach {chain tail} $short {
            set order [dict get $chains $chain]
            set end [expr {$tail ? [llength $order] - 1 : 0}]
            set point [[lindex $order $end] getLocation]
            set others {}
            for {set other $first} {$other <= $last} {incr other} {
                if {[lsearch -exact $short_chains $other] < 0} {
                    lappend others [list [expr {abs($other - $chain)}] $other]
                }
            }
            set lender ""
            foreach other [lmap entry [lsort -integer -index 0 $others] {lindex $entry 1}] {
                set lent [dict get $chains $other]
                set indices {}
                for {set index 1} {$index < [llength $lent] - 1} {incr index} {
                    if {[end_flop [lindex $lent $index] $tail]} {
                        lappend indices $index
                    }
                }
                if {$indices ne ""} {
                    set lender $other
                    break
                }
            }
            if {$lender eq ""} {
                error "scan chain $chain finds no flop for its [expr {$tail ? "last" : "first"}] place"
            }
            set index [nearest $lent $indices $point]
            set flop [lindex $lent $index]
            set lent [lreplace $lent $index $index]

            set excluded {}
            for {set index 0} {$index < [llength $order]} {incr index} {
                if {[regexp $scan_end_exclude [plain_name [lindex $order $index]]]} {
                    lappend excluded $index
                }
            }
            set index [nearest $order $excluded [$flop getLocation]]
            set given [lindex $order $index]
            set order [lreplace $order $index $index]
            if {$tail} {
                lappend order $flop
            } else {
                set order [linsert $order 0 $flop]
            }

            set index [nearest $lent [lsearch -all $lent *] [$given getLocation]]
            set lent [linsert $lent [expr {min($index + 1, [llength $lent] - 1)}] $given]
            dict set chains $chain $order
            dict set chains $lender $lent
            puts "scan chain $chain: [expr {$tail ? "last" : "first"}] place taken by [plain_name $flop]\
                of chain $lender, which takes [plain_name $given]"
        }
    }
}

# ============================================================================
# Stitching
# ============================================================================

set clamps {}
set scan_gates [dict create]
foreach inst [$block getInsts] {
    if {[regexp $scan_clamp_pattern [plain_name $inst] -> index]} {
        dict set clamps $index $inst
    }
    if {[regexp $scan_gate_pattern [plain_name $inst] -> index]} {
        dict set scan_gates $index $inst
    }
}

dict for {chain order} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [q_net $flop]
    }

    # The chain's last flop drives its scan output gate, through the clamp
    # of the canceller's scan output for a switched chain
    if {$chain >= [lindex $switched_chains 0] && $chain <= [lindex $switched_chains 1]} {
        if {![dict exists $clamps $chain]} {
            error "no clamp for scan chain $chain"
        }
        set clamp [dict get $clamps $chain]
        set clamp_in [$clamp findITerm A]
        set old [$clamp_in getNet]
        $clamp_in disconnect
        $clamp_in connect $previous
        if {$old ne "NULL"} {
            remove_dead_drivers $old
        }
        set clamp_out [$clamp findITerm X]
        set previous [$clamp_out getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_out_clamp_$chain"]
            $clamp_out connect $previous
        }
    }
    if {![dict exists $scan_gates $chain]} {
        error "no scan output gate for scan chain $chain"
    }
    set gate_in [[dict get $scan_gates $chain] findITerm A]
    set old [$gate_in getNet]
    if {$old ne $previous} {
        $gate_in disconnect
        $gate_in connect $previous
        if {$old ne "NULL"} {
            remove_dead_drivers $old
        }
    }
    puts [format "scan chain %2d: %4d flops" $chain [llength $order]]
}
