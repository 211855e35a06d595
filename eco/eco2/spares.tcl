# ----------------------------------------------------------------------------
# spares.tcl - spare cell clusters on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. eco1 common.tcl]

# ============================================================================
# The plan's table
# ============================================================================

set spares {}
set stream [open $::env(SPARES)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 8} {
        error "spare table line with [llength $fields] fields: $line"
    }
    lappend spares $fields
}
close $stream
puts "plan: [llength $spares] cells"

# ============================================================================
# Start cells held
# ============================================================================

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_dont_touch [get_cells *]

global_route -start_incremental

# ============================================================================
# Spares on their sites
# ============================================================================

# Fill cells by row, to find those under each spare
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict lappend fill_by_row $y $inst
    }
}

set placed {}
set fill_removed 0
set ties [dict create]
foreach row $spares {
    lassign $row cluster domain name master_name x_um y_um orient tie_list
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "$name exists already"
    }
    set x [um $x_um]
    set y [um $y_um]
    set x1 [expr {$x + [$master getWidth]}]

    # Only fill may lie under a spare
    if {[dict exists $fill_by_row $y]} {
        set kept {}
        foreach fill [dict get $fill_by_row $y] {
            lassign [$fill getLocation] fx fy
            set fx1 [expr {$fx + [[$fill getMaster] getWidth]}]
            if {$fx < $x1 && $x < $fx1} {
                $fill setDoNotTouch 0
                odb::dbInst_destroy $fill
                incr fill_removed
            } else {
                lappend kept $fill
            }
        }
        dict set fill_by_row $y $kept
    }

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setSourceType DIST
    $inst setPlacementStatus PLACED
    [$block findRegion $domain] addInst $inst
    lappend placed $inst

    # Tie nets of the cluster: the tie cell's output and every load named
    # in its list
    set prefix [string range $name 0 [string last _ $name]]
    if {[string match sg13g2_tie* $master_name]} {
        set tie [string range $name [string last _ $name]+1 end]
        set net_name ${prefix}[string map {tie ""} $tie]
        set net [odb::dbNet_create $block $net_name]
        [$inst findITerm [expr {[string match *tielo $master_name] ? "L_LO" : "L_HI"}]] connect $net
        dict set ties $net_name $net
    }
}

foreach row $spares {
    lassign $row cluster domain name master_name x_um y_um orient tie_list
    if {$tie_list eq "-"} {
        continue
    }
    set inst [$block findInst $name]
    set prefix [string range $name 0 [string last _ $name]]
    foreach item [split $tie_list ,] {
        lassign [split $item =] pin tie
        set net_name ${prefix}[string map {tie ""} $tie]
        if {![dict exists $ties $net_name]} {
            error "$name: no tie net $net_name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$name has no pin $pin"
        }
        $iterm connect [dict get $ties $net_name]
    }
}

# Every signal pin of a spare is on a tie net or, for outputs, left open
set open_inputs 0
foreach inst $placed {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            puts "open input [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_inputs
        }
    }
}
if {$open_inputs > 0} {
    error "$open_inputs spare inputs are not tied"
}
puts "spares: [llength $placed] cells placed, [dict size $ties] tie nets, $fill_removed fill cells taken out"

connect_supplies
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}

# ============================================================================
# Tie nets routed, fill around the spares
# ============================================================================

route_touched spares $ties
dict for {name net} $ties {
    if {[$net getWire] eq "NULL"} {
        error "tie net $name has no wire"
    }
}
check_placement
filler_placement -prefix ${eco_prefix}_fill_ $fill_cells
assign_regions
connect_supplies

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
finish_stage spares

extract_routed
report_corner_slacks spares
