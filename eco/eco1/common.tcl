# ----------------------------------------------------------------------------
# common.tcl - steps shared by the stages of ECO 1
# ----------------------------------------------------------------------------

set eco_dir [file dirname [file normalize [info script]]]

# The ECO's name prefixes the cells that its stages add.  ECO 2 runs these
# stages under its own name, and with ECO_HOLD's procedures, which hold the
# start nets near the routed ones.
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
if {[info exists ::env(ECO_HOLD)]} {
    source $::env(ECO_HOLD)
}
set corners {slow fast}
set clock_tree_built 1
source [file join $eco_dir .. .. flow load.tcl]

set_dont_touch [get_cells {u_iso* u_clock_gate.u_cell}]
set old_cells [cell_names]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# ============================================================================
# Start cells and fill
# ============================================================================

# Every start cell is locked and dont_touch, so repair can only add cells and
# the legalizer moves only those.  The fill is taken out to free its sites and
# put back where no new cell landed, under its own name.
proc hold_start_cells {} {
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
    foreach inst [$::block getInsts] {
        dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_dont_touch [get_cells *]
    puts "start: [dict size $::start_masters] cells locked, [llength $::start_fill] fill cells taken out"
}

proc new_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_masters [$inst getName]]} {
            lappend cells $inst
        } elseif {[dict get $::start_masters [$inst getName]] ne [[$inst getMaster] getName]} {
            error "start cell [$inst getName] was resized"
        }
    }
    return $cells
}

# New cells take the ECO's prefix, so that they stand apart from the start's
proc place_new_cells {} {
    set cells [new_cells]
    foreach inst $cells {
        if {![string match ${::eco_prefix}_* [$inst getName]]} {
            $inst rename ${::eco_prefix}_[$inst getName]
        }
        $inst setPlacementStatus PLACED
    }
    assign_regions
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $cells {
        lassign [$inst getLocation] x y
        puts [format "new cell %-28s %-16s at %9.3f %9.3f in %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [[$inst getRegion] getName]]
    }
    return $cells
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc restore_fill {cells} {
    set boxes [lmap inst $cells {$inst getBBox}]
    set restored 0
    set displaced {}
    foreach fill $::start_fill {
        lassign $fill name master x y orient region
        set lef [$::db findMaster $master]
        set x1 [expr {$x + [$lef getWidth]}]
        set y1 [expr {$y + [$lef getHeight]}]
        set hit 0
        foreach box $boxes {
            if {[overlaps $box $x $y $x1 $y1]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            lappend displaced $name
            continue
        }
        set inst [odb::dbInst_create $::block $lef $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setSourceType DIST
        $inst setPlacementStatus PLACED
        [$::block findRegion $region] addInst $inst
        incr restored
    }
    filler_placement -prefix ${::eco_prefix}_fill_ $::fill_cells
    assign_regions
    connect_supplies
    puts "fill: $restored restored, [llength $displaced] displaced: [join $displaced { }]"
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

proc touched_nets {cells} {
    set nets [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Signal nets with pins on two or more cells or ports and no wire, which
# the repair leaves where it tried a cell and took it out again
proc unrouted_nets {} {
    set nets [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" &&
                [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc route_touched {stage nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$stage: [dict size $nets] nets routed again: [join [dict keys $nets] { }]"
    set held [expr {[llength [info procs hold_nets]] ? [hold_nets [net_boxes $nets 5.0]] : {}}]

    # Held nets count twice in the global route, by their wires and their
    # copies, so there its congestion only warns
    file delete $::results/${stage}_congestion.rpt
    global_route -end_incremental -congestion_report_file $::results/${stage}_congestion.rpt
    if {[file exists $::results/${stage}_congestion.rpt]} {
        if {![llength $held]} {
            error "the incremental global route leaves overflow, listed in ${stage}_congestion.rpt"
        }
        puts "$stage: the global route reports congestion with the held nets, see ${stage}_congestion.rpt"
    }
    detailed_route -output_drc $::results/${stage}_drc.rpt -verbose 1
    if {[llength $held]} {
        check_markers $::results/${stage}_drc.rpt $held
        release_nets $held
    }
    set antennas [check_antennas -report_file $::results/${stage}_antenna.rpt]
    puts "$stage: antenna violations $antennas"
    if {$antennas > 0} {
        error "$antennas antenna violations after routing"
    }
}

# ============================================================================
# Checks and outputs
# ============================================================================

proc finish_stage {stage} {
    check_placement
    check_regions
    check_supplies $stage $::old_cells
    report_utilization $stage
    save_stage $stage
}
