# ----------------------------------------------------------------------------
# cts.tcl - clock trees, timing repair at both corners
# ----------------------------------------------------------------------------

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
set old_cells [cell_names]

# ============================================================================
# Blockages and port buffers
# ============================================================================

# The soft blockages over the macro channels and the hold columns only
# steer the global placer.  Left in, they push the cells of a channel out to
# the centre column as soon as the leaf buffers of the capture registers take
# room there, and they keep the hold cells out of their columns.
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "soft blockages removed: $removed"

# Every switching port meets a buffer, the port registers included, and
# constant ports (scan_en and scan_mode in the functional constraints) get
# theirs one by one
buffer_ports -inputs -outputs
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] eq "CLOCK" || [plain_name $bterm] in {clk txclk}} {
        continue
    }
    set others [lmap iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {[llength $others] > 0} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [plain_name $net]] \
            -buffer_name port_buffer -net_name port_net
        incr added
    }
}
puts "port buffers: $added ports buffered one by one"
assign_regions
detailed_placement

# Repair must not swap a clamp's inputs, which would take the switched signal
# off pin A, nor size or copy the clock gate
set_dont_touch [get_cells {u_iso* u_clock_gate.u_cell}]

# ============================================================================
# Clock trees
# ============================================================================

# A respin may move cells by scripts of its own (pre_tree_scripts), in turn,
# ahead of the tree builder
if {[info exists pre_tree_scripts]} {
    foreach script $pre_tree_scripts {
        source $script
    }
}

# Both trees start at their ports.  The tree of clk runs through the clock
# gate, which stays one cell (u_clock_gate), so that its branch is balanced
# against the band's registers.
# A respin may add options of its own (cts_options)
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers -no_gate_clones \
    {*}[expr {[info exists cts_options] ? $cts_options : {}}]

assign_regions
detailed_placement

# A respin may give the clock gate a buffer of its own (gate_buffer) beside
# it in the band, so that the gate's weak output does not drive the wire up
# to the root of the switched branch.  It goes in after the tree: before it,
# the tree builder takes the buffer for the root and puts the branch's first
# cell in the middle of the switched region.
if {[info exists gate_buffer]} {
    foreach inst [$block getInsts] {
        if {[regexp $clock_gate_pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
            set gate $inst
        }
    }
    set box [$gate getBBox]
    set before [cell_names]

    # The gate is dont_touch for repair, which also bars a buffer after it
    unset_dont_touch [get_cells [plain_name $gate]]
    insert_buffer -net [get_nets [plain_name [lindex [output_nets $gate] 0]]] -buffer_cell $gate_buffer \
        -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name gate_buffer -net_name gate_net
    set_dont_touch [get_cells [plain_name $gate]]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            [$gate getRegion] addInst $inst
        }
    }
    detailed_placement
}

# A derivative may change the built tree by scripts of its own (tree_scripts),
# in turn, ahead of the slew aim and timing repair
if {[info exists tree_scripts]} {
    foreach script $tree_scripts {
        source $script
    }
}

# A respin may hold the tree's own nets to a slew aim (clock_net_slew, in ns
# on the placement estimates), since the tree builder aims at the register
# pins only: the driver of a slower net goes one size up the buffer list.
# Where the driver is already the largest buffer, each slow load moves to the
# buffer of the same tree and level whose own loads stand nearest to it, if
# that buffer has room.  The tree builder groups loads by straight distance,
# so a macro's leaf in one channel can hang on a buffer in another channel,
# and no layer crosses the macro between them: the wire then runs out through
# the channel's mouth and round through the center column.
if {[info exists clock_net_slew]} {

    # Root and depth of a tree buffer
    proc tree_level {inst} {
        set depth 0
        while {[lsearch $::cts_buffers [[$inst getMaster] getName]] >= 0} {
            incr depth
            set net [lindex [input_nets $inst] 0]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                return [list [$net getName] $depth]
            }
            set inst $driver
        }
        return [list [$inst getName] $depth]
    }

    proc tree_distance {first second} {
        lassign [$first getLocation] x1 y1
        lassign [$second getLocation] x2 y2
        return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }

    set resized 0
    set moved [dict create]
    for {set pass 0} {$pass < [llength $cts_buffers]} {incr pass} {
        estimate_parasitics -placement
        set slow {}
        set far {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
                continue
            }
            set driver ""
            set worst 0.0
            set over {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
                    set slew [get_property $pin slew_max]
                    set worst [expr {max($worst, $slew)}]
                    if {$slew > $clock_net_slew} {
                        lappend over $iterm
                    }
                }
            }
            set index [expr {$driver eq "" ? -1 : [lsearch $cts_buffers [[$driver getMaster] getName]]}]
            if {$worst <= $clock_net_slew || $index < 0} {
                continue
            }
            if {$index < [llength $cts_buffers] - 1} {
                lappend slow [list $driver [lindex $cts_buffers [expr {$index + 1}]]]
            } else {
                foreach iterm $over {
                    lappend far [list $iterm $driver]
                }
            }
        }
        if {[llength $slow] == 0 && [llength $far] == 0} {
            break
        }
        foreach entry $slow {
            lassign $entry driver master
            $driver swapMaster [$db findMaster $master]
            incr resized
        }

        # Slow loads of the largest drivers
        set levels [dict create]
        if {[llength $far] > 0} {
            foreach inst [$block getInsts] {
                if {[lsearch $cts_buffers [[$inst getMaster] getName]] >= 0} {
                    dict lappend levels [tree_level $inst] $inst
                }
            }
        }
        foreach entry $far {
            lassign $entry iterm driver
            set load [$iterm getInst]
            if {[dict exists $moved $load]} {
                continue
            }
            set nearest [tree_distance $load $driver]
            set best ""
            foreach candidate [dict get $levels [tree_level $driver]] {
                set net [lindex [output_nets $candidate] 0]
                if {$candidate eq $driver || [llength [$net getITerms]] > $cts_cluster_size} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {![$other isOutputSignal] && [tree_distance $load [$other getInst]] < $nearest} {
                        set nearest [tree_distance $load [$other getInst]]
                        set best $candidate
                    }
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect [lindex [output_nets $best] 0]
                dict set moved $load $best
                puts "clock load [plain_name $load] moved from [plain_name $driver] to [plain_name $best]"
            }
        }
        detailed_placement
    }
    puts "clock nets over [expr {1000 * $clock_net_slew}] ps: $resized drivers resized, [dict size $moved] loads moved"
}

connect_supplies

estimate_parasitics -placement
report_clock_branches clock_tree
report_clock_cells clock_tree

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corner_slacks clock_tree

# ============================================================================
# Timing repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin
assign_regions
detailed_placement
connect_supplies
estimate_parasitics -placement
report_corner_slacks repair_setup

# A respin may repair hold on the wires of a trial global route
# (cts_hold_parasitics global_routing) instead of the placement estimates
if {[info exists cts_hold_parasitics] && $cts_hold_parasitics eq "global_routing"} {
    foreach {layer share} $route_layer_adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion -congestion_iterations $groute_iterations
    estimate_parasitics -global_routing
    report_corner_slacks hold_global_route
}
repair_hold
estimate_parasitics -placement
report_corner_slacks repair_hold

# ============================================================================
# Checks and reports
# ============================================================================

check_placement
check_regions
report_clock_branches repair
report_clock_cells repair
report_utilization clock_tree
check_supplies clock_tree $old_cells
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

save_stage cts
