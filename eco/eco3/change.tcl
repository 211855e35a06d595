# ----------------------------------------------------------------------------
# change.tcl - spare cells rewired for the isolation hold
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. eco1 common.tcl]

# ============================================================================
# Connections of the plan
# ============================================================================

set rows {}
set stream [open $::env(REWIRE)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
        error "rewire table line with [llength $fields] fields: $line"
    }
    lappend rows $fields
}
close $stream
puts "plan: [llength $rows] pins"

# Every cell stays where it is, and no cell is added or resized
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

set touched [dict create]
foreach row $rows {
    lassign $row name pin from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }

    # Spares and the design's special cells are dont_touch, which the rewiring
    # lifts for its own pins only and puts back
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0

    # The pin must sit on the net that the plan starts from
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$current ne $from} {
        error "$name/$pin is on $current, the plan expects $from"
    }
    if {$net ne "NULL"} {
        set net_guarded [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $net_guarded
        dict set touched $from $net
    }

    set target [$block findNet $to]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $to]
        puts "new net $to"
    }
    set net_guarded [$target isDoNotTouch]
    $target setDoNotTouch 0
    $iterm connect $target
    $target setDoNotTouch $net_guarded
    $inst setDoNotTouch $guarded
    dict set touched $to $target
    puts "rewired $name/$pin: $from -> $to"
}

# Every net of the plan keeps a driver and a load
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "net $name has $drivers drivers and $loads loads"
    }
    puts [format "net %-22s %2d loads" $name $loads]
}

# ============================================================================
# Routing of the plan's nets, every other net held
# ============================================================================

route_touched change $touched
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        error "net $name has no wire"
    }
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} {
        error "cell $name was added"
    }
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        error "cell $name was resized"
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
if {[llength [$block getInsts]] != [dict size $start_masters]} {
    error "cells were removed"
}
finish_stage change

extract_routed
report_corner_slacks change
