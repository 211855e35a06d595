# ----------------------------------------------------------------------------
# common.tcl - steps shared by the stages of the 133 MHz grade
# ----------------------------------------------------------------------------

# The grade runs ECO 1's stage set-up (slow and fast corners, the database
# of the last stage, the constraints of SDC) under its own prefix, and adds
# what a timing ECO needs: start cells that may be resized, a protected set
# that repair leaves alone, and routing with antenna repair.
source [file join [file dirname [file normalize [info script]]] .. eco1 common.tcl]

set offset_pattern   {g_bank\[[0-9]+\][./]u_bank[./]capture_q}
set offset_delay     sg13g2_dlygate4sd1_1
set offset_buffer    sg13g2_buf_4
set g133_setup_margin 0.10

# Shares held back in the incremental global route of the changed nets.
# The routed nets of the start layout already take their tracks there, so
# the routing stage's shares (Metal2 0.30, Metal3 0.20, Metal4 and Metal5
# 0.05) count the pin access twice; with them, 218 resized lane cells left
# two vertical edges of the centre column one track over.  The detailed
# router then settles the tracks, and any marker stops the stage.
set g133_route_adjustment {Metal2 0.20 Metal3 0.15 Metal4 0.0 Metal5 0.0}
foreach {layer share} $g133_route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# The constraints are read once the routed nets are extracted: the port
# budgets count from the mean clock arrival of the layout as it stands, and
# the sign-off reads them after its extraction too.  The stages pass them as
# GRADE_SDC, so that the common loading leaves them out.
proc extract_and_constrain {} {
    extract_routed
    read_sdc $::env(GRADE_SDC)
}

# A pin or instance by its exact name, and the database instance of what
# insert_buffer returns
proc exact_pin {name} {
    return [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
}

proc db_inst {object} {
    if {[catch {$object getName}]} {
        return [sta::sta_to_db_inst $object]
    }
    return $object
}

# ============================================================================
# Start cells
# ============================================================================

# The start cells' masters and places are recorded, and the fill is taken
# out and put back as in ECO 1.  Repair may resize a start cell in place;
# the legalizer then moves only new and resized cells, with every other
# cell locked (place_changed_cells).  Release
# 1.3's database keeps the dont_touch marks of the earlier ECOs on every
# cell; they are cleared, and protect_cells sets those that repair needs.
proc record_start_cells {} {
    release_protection
    set ::start_fill {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lassign [$inst getLocation] x y
            lappend ::start_fill [list [$inst getName] [[$inst getMaster] getName] $x $y \
                [$inst getOrient] [[$inst getRegion] getName]]
        }
    }
    remove_fillers
    set ::start_masters [dict create]
    set ::start_places [dict create]
    foreach inst [$::block getInsts] {
        dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
        dict set ::start_places [$inst getName] [$inst getLocation]
    }
    puts "start: [dict size $::start_masters] cells recorded, [llength $::start_fill] fill cells taken out"
}

# What repair may not change: macros, registers (their cells and names),
# the clock trees with the offset cells, the isolation clamps, the clock
# gate, ECO 1's multiplexer, every spare cell, the tie cells, the antenna
# diodes and the cells on port nets.  Clock nets are dont_touch too, so
# that no repair buffers them.
proc protect_cells {} {
    set count 0
    set port_nets [dict create]
    foreach bterm [$::block getBTerms] {
        if {[$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
            dict set port_nets [[$bterm getNet] getName] 1
        }
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [plain_name $inst]
        set keep [expr {[$master isBlock] ||
            [regexp {^(u_iso|u_clock_gate|eco1_iso_mux|eco2_spare_|g133_ofs_)} $name] ||
            [regexp {^sg13g2_(tiehi|tielo|antennanp)} [$master getName]]}]
        if {!$keep} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                    continue
                }
                if {[$net getSigType] eq "CLOCK" || [dict exists $port_nets [$net getName]]} {
                    set keep 1
                    break
                }
            }
        }
        if {$keep} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    set registers [all_registers -cells]
    set_dont_touch $registers
    set nets 0
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "protected: $count cells by name, kind or net, [llength $registers] registers and $nets clock nets dont_touch"
}

proc release_protection {} {
    foreach inst [$::block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$::block getNets] {
        $net setDoNotTouch 0
    }
}

# Every placed start cell locked, for a repair that may only add cells
proc lock_placed_cells {} {
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

# New cells and start cells of another master
proc changed_cells {} {
    set added {}
    set resized {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        if {![dict exists $::start_masters $name]} {
            lappend added $inst
        } elseif {[dict get $::start_masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    return [list $added $resized]
}

# New cells take the grade's prefix and the stage's name; new and resized
# cells are legalized
# with every other cell locked, and every cell is PLACED again after it
proc place_changed_cells {stage} {
    lassign [changed_cells] added resized
    set changed [dict create]
    foreach inst [concat $added $resized] {
        dict set changed [$inst getName] 1
    }
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $added {
        if {![string match ${::eco_prefix}_* [$inst getName]]} {
            $inst rename ${::eco_prefix}_${stage}_[$inst getName]
        }
        $inst setPlacementStatus PLACED
    }
    foreach inst $resized {
        $inst setPlacementStatus PLACED
    }
    assign_regions
    detailed_placement
    set moved 0
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $resized {
        if {[$inst getLocation] ne [dict get $::start_places [$inst getName]]} {
            incr moved
        }
    }

    # No start cell of the same master may have moved: repair and the
    # legalizer move only what they add or resize
    set strays {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_places $name] && ![dict exists $changed $name] &&
                [[$inst getMaster] getType] ne "CORE_SPACER" &&
                [$inst getLocation] ne [dict get $::start_places $name]} {
            lappend strays $name
        }
    }
    if {[llength $strays]} {
        error "$stage: [llength $strays] start cells moved though neither added nor resized, such as\
            [join [lrange $strays 0 4] {, }]"
    }
    puts "$stage: [llength $added] cells added, [llength $resized] resized, $moved of these moved by legalization"
    return [concat $added $resized]
}

# ============================================================================
# Routing
# ============================================================================

# The touched nets are routed again; antenna violations get diodes, which
# are legalized and routed in turn, up to three rounds
proc route_changed {stage cells} {
    set nets [dict merge [touched_nets $cells] [unrouted_nets]]
    if {[dict size $nets] == 0} {
        global_route -end_incremental
        puts "$stage: no net routed again"
        return
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$stage: [dict size $nets] nets routed again"
    file delete $::results/${stage}_congestion.rpt
    global_route -end_incremental -congestion_report_file $::results/${stage}_congestion.rpt
    if {[file exists $::results/${stage}_congestion.rpt] && [file size $::results/${stage}_congestion.rpt] > 0} {
        error "$stage: the incremental global route leaves overflow, listed in ${stage}_congestion.rpt"
    }
    detailed_route -output_drc $::results/${stage}_drc.rpt -verbose 1
    check_route_markers $stage
    for {set round 1} {1} {incr round} {
        set antennas [check_antennas -report_file $::results/${stage}_antenna.rpt]
        puts "$stage: antenna violations $antennas after round $round"
        if {$antennas == 0} {
            break
        }
        if {$round == 3} {
            error "$stage: $antennas antenna violations after three rounds of repair"
        }
        global_route -start_incremental
        set before [cell_names]
        repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_margin
        set diodes [lmap inst [$::block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
        foreach inst $diodes {
            $inst rename ${::eco_prefix}_${stage}_[$inst getName]
        }
        assign_regions
        detailed_placement
        connect_supplies
        set more [touched_nets $diodes]
        dict for {name net} $more {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $::results/${stage}_drc.rpt -verbose 1
        check_route_markers $stage
    }
}

# The router's report of the stage holds no marker
proc check_route_markers {stage} {
    set report $::results/${stage}_drc.rpt
    if {![file exists $report]} {
        error "$stage: the router wrote no marker report"
    }
    if {[file size $report] > 0} {
        error "$stage: the router left markers, listed in ${stage}_drc.rpt"
    }
}

# ============================================================================
# Reports
# ============================================================================

# Late clock arrival of a group of clock pins at each corner: least, mean
# and most
proc report_group_arrival {stage label pins} {
    foreach corner $::corners {
        set times {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
            foreach {- late} [regexp -all -inline {\(\S+ [\^v]\) r -?[0-9][0-9.]*:(-?[0-9][0-9.]*)} $text] {
                lappend times $late
                break
            }
        }
        if {![llength $times]} {
            puts "$stage: $label: no arrival at $corner"
            continue
        }
        puts [format "%s: %s %-4s %4d pins  arrival %.3f to %.3f ns, mean %.3f ns" $stage $label $corner \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]]
    }
}

proc capture_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[regexp $::offset_pattern [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc other_switched_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[regexp "^$::switched_prefix\[./\]" $name] && ![is_macro $inst] && ![regexp $::offset_pattern $name]} {
            lappend pins $pin
        }
    }
    return $pins
}

# ECO 1's stage end, with the placement check's report kept where it fails
proc finish_grade_stage {stage} {
    if {[catch {check_placement -verbose -report_file_name $::results/${stage}_placement.rpt} message]} {
        # Name the cells under each fill cell that the report lists
        set text [read [set handle [open $::results/${stage}_placement.rpt]]]
        close $handle
        foreach name [regexp -all -inline {"name": "[^"]+"} $text] {
            regexp {"name": "([^"]+)"} $name -> name
            set fill [$::block findInst $name]
            if {$fill eq "NULL"} {
                continue
            }
            set box [$fill getBBox]
            foreach inst [$::block getInsts] {
                set other [$inst getBBox]
                if {$inst ne $fill && [overlaps $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    puts "$stage: $name overlaps [$inst getName] ([[$inst getMaster] getName],\
                        [$inst getPlacementStatus], start master\
                        [expr {[dict exists $::start_masters [$inst getName]] ? [dict get $::start_masters [$inst getName]] : "none"}])"
                }
            }
        }
        error "$stage: the placement check fails ($message), see ${stage}_placement.rpt"
    }
    finish_stage $stage
}
