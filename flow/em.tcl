# ----------------------------------------------------------------------------
# em.tcl - wire currents and drawn wiring of one supply net
# ----------------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "analyze"}]
if {$step ni {analyze narrow}} {
    error "STEP is analyze or narrow, not $step"
}

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_um {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# ============================================================================
# Bad layout
# ============================================================================

# A neck in one strap: the shape of NARROW_NET on NARROW_LAYER that holds the
# point NARROW_AT is drawn at NARROW_WIDTH about its centre line over
# NARROW_LENGTH there, and at its own width on either side.  A whole strap
# drawn narrow would shed its current to the rest of the grid, while a
# short neck keeps most of it.
if {$step eq "narrow"} {
    set net [$block findNet $::env(NARROW_NET)]
    if {$net eq "NULL"} {
        error "no net $::env(NARROW_NET) in the layout"
    }
    lassign $::env(NARROW_AT) x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set width [expr {round($::env(NARROW_WIDTH) * $dbu)}]
    set length [expr {round($::env(NARROW_LENGTH) * $dbu)}]
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(NARROW_LAYER)} {
                continue
            }
            set rect [$box getBox]
            if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                lappend found [list $swire $box]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] $::env(NARROW_LAYER) shapes of $::env(NARROW_NET) hold $::env(NARROW_AT), not one"
    }
    lassign [lindex $found 0] swire box
    set layer [$box getTechLayer]
    set rect [$box getBox]
    set shape [$box getWireShapeType]
    lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
    if {$x1 - $x0 < $y1 - $y0} {
        set side [expr {($x0 + $x1 - $width) / 2}]
        set neck [list $side [expr {$y - $length / 2}] [expr {$side + $width}] [expr {$y + $length / 2}]]
        set parts [list [list $x0 $y0 $x1 [lindex $neck 1]] $neck [list $x0 [lindex $neck 3] $x1 $y1]]
    } else {
        set side [expr {($y0 + $y1 - $width) / 2}]
        set neck [list [expr {$x - $length / 2}] $side [expr {$x + $length / 2}] [expr {$side + $width}]]
        set parts [list [list $x0 $y0 [lindex $neck 0] $y1] $neck [list [lindex $neck 2] $y0 $x1 $y1]]
    }
    odb::dbSBox_destroy $box
    foreach part $parts {
        odb::dbSBox_create $swire $layer {*}$part $shape
    }
    puts "narrowed $::env(NARROW_NET) [$layer getName] [box_um $rect]: neck [join [lmap value $neck {um $value}]]"
    write_db $::env(OUT)
    exit
}

# ============================================================================
# Instance power
# ============================================================================

# The table names instances without the database's escapes
set net_name $::env(NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    error "no net $net_name in the layout"
}

set watts [dict create]
set handle [open $::env(POWER)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name power
    dict set watts $name $power
}
close $handle

set missing {}
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        lappend missing $name
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    incr matched
}
if {[llength $missing] > 0} {
    error "[llength $missing] instances have no power, such as [lindex $missing 0]"
}
if {$matched != [dict size $watts]} {
    error "[expr {[dict size $watts] - $matched}] instances of $::env(POWER) are not in the layout"
}

# ============================================================================
# Layer resistance
# ============================================================================

# The database carries the flow's per-micron estimates (Metal1 1.367 ohm per
# square, a via 2 ohm), so every layer takes its sheet or cut resistance
# from the kit's technology LEF before the solve
set handle [open $::env(KIT_TECH_LEF)]
set layer ""
set resistances [dict create]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        LAYER {
            if {[llength $words] == 2} {
                set layer [lindex $words 1]
            }
        }
        END {
            if {[lindex $words 1] eq $layer} {
                set layer ""
            }
        }
        RESISTANCE {
            if {$layer ne ""} {
                dict set resistances $layer [lindex $words end-1]
            }
        }
    }
}
close $handle
set tech [ord::get_db_tech]
foreach tech_layer [$tech getLayers] {
    set name [$tech_layer getName]
    if {[$tech_layer getType] ni {ROUTING CUT}} {
        continue
    }
    if {![dict exists $resistances $name]} {
        error "the kit's technology LEF gives no resistance for $name"
    }
    $tech_layer setResistance [dict get $resistances $name]
}
puts "resistance from the kit: [join [lmap {name value} $resistances {list $name $value}] {, }]"

# ============================================================================
# Currents
# ============================================================================

# Every supply net gets its voltage, since a ground net's currents follow
# from the supply voltage.  The sources file feeds the net at the taps
# alone, in place of its pins.
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

set out $::env(OUT)
analyze_power_grid -net $net_name -vsrc $::env(SOURCES) -enable_em \
    -em_outfile $out/$net_name.current.csv -voltage_file $out/$net_name.voltage.csv

# ============================================================================
# Drawn wiring
# ============================================================================

# One line per shape, in microns: wire LAYER BOX, via CUT_LAYER X Y CUTS BOX
# (the via's whole metal), pad LAYER BOX (a via's metal on one layer), pin
# INSTANCE PIN LAYER BOX, source LAYER BOX, and instance NAME for each
# instance on the net
set handle [open $out/$net_name.wiring.tsv w]
set counts [dict create wire 0 via 0 pad 0 pin 0 source 0 instance 0]

foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            puts $handle [join [list wire [[$box getTechLayer] getName] {*}[box_um [$box getBox]]] \t]
            dict incr counts wire
            continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        set cut_layer ""
        set cut_boxes 0
        foreach shape [$via getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[[$shape getTechLayer] getType] eq "CUT"} {
                set cut_layer $layer
                incr cut_boxes
                continue
            }
            puts $handle [join [list pad $layer [um [expr {$x + [$shape xMin]}]] [um [expr {$y + [$shape yMin]}]] \
                [um [expr {$x + [$shape xMax]}]] [um [expr {$y + [$shape yMax]}]]] \t]
            dict incr counts pad
        }
        if {[$via hasParams]} {
            set params [$via getViaParams]
            set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        } else {
            set cuts $cut_boxes
        }
        puts $handle [join [list via $cut_layer [um $x] [um $y] $cuts {*}[box_um [$box getBox]]] \t]
        dict incr counts via
    }
}

# Macro supply pins, placed
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set rect [$shape getBox]
            $transform apply $rect
            puts $handle [join [list pin [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] \
                [[$shape getTechLayer] getName] {*}[box_um $rect]] \t]
            dict incr counts pin
        }
    }
}

# Sources as the solver reads them (x, y and size), on the top layer
set top [[$tech findRoutingLayer [$tech getRoutingLayerCount]] getName]
set sources [open $::env(SOURCES)]
while {[gets $sources line] >= 0} {
    lassign [split $line ,] x y size
    set half [expr {$size / 2.0}]
    puts $handle [join [list source $top [format %.3f [expr {$x - $half}]] [format %.3f [expr {$y - $half}]] \
        [format %.3f [expr {$x + $half}]] [format %.3f [expr {$y + $half}]]] \t]
    dict incr counts source
}
close $sources

set instances [dict create]
foreach iterm [$net getITerms] {
    dict set instances [string map {\\ {}} [[$iterm getInst] getName]] 1
}
foreach name [dict keys $instances] {
    puts $handle "instance\t$name"
    dict incr counts instance
}
close $handle

puts "drawn wiring $net_name: [dict get $counts wire] wires, [dict get $counts via] vias\
    ([dict get $counts pad] pads),\
    [dict get $counts pin] macro pin shapes, [dict get $counts source] sources,\
    [dict get $counts instance] instances"
