# ----------------------------------------------------------------------------
# hold.tcl - start nets held as fixed shapes while new nets are routed
# ----------------------------------------------------------------------------

# The router moves the wires of neighbouring nets to make room for the nets
# that it routes, and neither dont_touch nor fixed wires stop it.  While those
# nets are routed, every start net with a wire near them becomes special, its
# wires set aside and copied into special wires of the same shapes, which the
# router keeps as they are.  The copies go after routing, and the set-aside
# wires return to their nets unchanged.

# Box of each net to be routed over its cells, with a margin
proc net_boxes {nets margin} {
    set boxes {}
    dict for {name net} $nets {
        set x0 {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        if {$x0 ne ""} {
            lappend boxes [list [expr {$x0 - [um $margin]}] [expr {$y0 - [um $margin]}] \
                [expr {$x1 + [um $margin]}] [expr {$y1 + [um $margin]}]]
        }
    }
    return $boxes
}

proc hold_nets {boxes} {
    set held {}
    set shapes 0
    set piece [odb::dbShape]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        set near 0
        foreach cluster $boxes {
            lassign $cluster x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        # Wires, patches and vias alike; a via goes back at its origin
        set swire [odb::dbSWire_create $net FIXED]
        set items [odb::dbWireShapeItr]
        $items begin $wire
        while {[$items next $piece]} {
            if {[$piece isVia]} {
                set via [$piece getTechVia]
                if {$via eq "NULL"} {
                    set via [$piece getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$piece xMin] - [$origin xMin]}] \
                    [expr {[$piece yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$piece getTechLayer] [$piece xMin] [$piece yMin] \
                    [$piece xMax] [$piece yMax] NONE
            }
            incr shapes
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    puts "held: [llength $held] nets near the routed ones, $shapes shapes copied"
    return $held
}

proc release_nets {held} {
    foreach item $held {
        lassign $item net wire
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}

# The router must leave no marker at all, around the new nets or the held ones
proc check_markers {report held} {
    set markers [regexp -all {srcs:} [read [set stream [open $report]]]]
    close $stream
    puts "router markers: $markers, with [llength $held] nets held"
    if {$markers > 0} {
        error "the detailed route leaves $markers violations, listed in $report"
    }
}

# Pins of a net, to tell whether repair changed it
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}

# Repair takes the wires off the nets that it tries and gives up.  Their
# wires are set aside first, and a net whose pins repair leaves as they were
# gets its own wire back instead of being routed again.
proc set_aside_wires {nets} {
    set kept {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            lappend kept [list [$net getName] $wire [net_pins $net]]
        }
    }
    return $kept
}

proc restore_wires {kept} {
    set restored {}
    foreach item $kept {
        lassign $item name wire pins
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && [net_pins $net] eq $pins} {
            $wire attach $net
            lappend restored $name
        } else {
            odb::dbWire_destroy $wire
        }
    }
    puts "wires: [llength $restored] of [llength $kept] nets set aside for repair got their own wires back:\
        [join $restored { }]"
}
