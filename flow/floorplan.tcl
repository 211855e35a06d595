# ----------------------------------------------------------------------------
# floorplan.tcl - outline, regions, macros, capture registers and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ============================================================================
# Outline
# ============================================================================

set core_width [expr {ceil((2 * $macro_width + 2 * $halo + $center_width) / $site_width) * $site_width}]
set band_height [expr {$band_rows * $row_height}]
set channel_south [expr {$channel_rows_south * $row_height}]

# Macro rows from the south: back to back after R0, facing after MX.  A
# first row in MX turns its back to the band and keeps one gap from it.  The
# shared channels take their heights from channel_rows_shared in turn, the
# last value for the rest.
set stack [expr {$band_height + ([lindex $macro_orients 0] eq "MX" ? $back_gap : $channel_south)}]
set macro_rows_y {}
set shared_index 0
foreach orient $macro_orients {
    lappend macro_rows_y $stack
    set stack [expr {$stack + $macro_height}]
    if {$orient eq "R0"} {
        set stack [expr {$stack + $back_gap}]
    } else {
        set rows [lindex $channel_rows_shared [expr {min($shared_index, [llength $channel_rows_shared] - 1)}]]
        set stack [expr {$stack + $rows * $row_height}]
        incr shared_index
    }
}
set core_height [expr {ceil($stack / $row_height - 1e-6) * $row_height}]

set core_lx [expr {$margin_sites * $site_width}]
set core_ly [expr {$margin_rows * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_lx}]
set die_uy  [expr {$core_uy + $core_ly}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_ux $die_uy]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# ============================================================================
# Regions
# ============================================================================

set band_top [expr {$core_ly + $band_height}]

set always_on [odb::dbRegion_create $block always_on]
$always_on setRegionType EXCLUSIVE
odb::dbBox_create $always_on [um $core_lx] [um $core_ly] [um $core_ux] [um $band_top]

set switched [odb::dbRegion_create $block switched]
$switched setRegionType EXCLUSIVE
odb::dbBox_create $switched [um $core_lx] [um $band_top] [um $core_ux] [um $core_uy]

# ============================================================================
# Macros
# ============================================================================

# Banks by column and row from the south (macro_columns), each column flush
# with its core edge.  A column may turn its macros otherwise than the stack
# (column_orients), on the stack's rows.
set slots {}
set side_orients {}
dict for {side banks} $macro_columns {
    set orients [expr {[dict exists $column_orients $side] ? [dict get $column_orients $side] : $macro_orients}]
    dict set side_orients $side $orients
    set row 0
    foreach bank $banks {
        if {$bank ne "-"} {
            dict set slots $bank [list $side $row]
        }
        incr row
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {![regexp $macro_pattern [plain_name $inst] -> bank]} {
        continue
    }
    if {![dict exists $slots $bank]} {
        error "macro $bank has no place in macro_columns"
    }
    lassign [dict get $slots $bank] side row
    set orient [lindex [dict get $side_orients $side] $row]
    if {$side eq "west"} {
        set x $core_lx
    } else {
        set x [expr {$core_ux - $macro_width}]
    }
    set y [expr {$core_ly + [lindex $macro_rows_y $row]}]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    if {[$box xMin] != [um $x] || [$box yMin] != [um $y]} {
        error "macro $bank not at its place"
    }
    dict set macros $bank $inst
}
if {[dict size $macros] != [dict size $slots]} {
    error "found [dict size $macros] macros, expected [dict size $slots]"
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Channel blockages
# ============================================================================

# Soft blockages over the channels keep the global placer from filling them
# with center logic, whose wires would crowd the channel mouths.  Only the
# capture registers (fixed below) and cells that legalization puts there
# stay in them.  A pin edge that faces an empty row opens onto placement
# area and gets no blockage.
set channel_blockages 0
foreach {side west_x east_x} [list west $core_lx [expr {$core_lx + $macro_width + $halo}] \
        east [expr {$core_ux - $macro_width - $halo}] $core_ux] {
    set bottom $band_top
    foreach row_y $macro_rows_y orient [dict get $side_orients $side] bank [dict get $macro_columns $side] {
        set y0 [expr {$core_ly + $row_y}]
        if {$bank eq "-"} {
            set bottom ""
            continue
        }
        if {$orient eq "R0" && $bottom ne ""} {
            set blockage [odb::dbBlockage_create $block [um $west_x] [um $bottom] [um $east_x] [um $y0]]
            $blockage setSoft
            incr channel_blockages
        }
        set bottom [expr {$y0 + $macro_height}]
    }
}
puts "channel blockages: $channel_blockages"

# ============================================================================
# Capture registers
# ============================================================================

# Each bank's capture registers sit in the capture_rows rows next to its
# macro's pin edge, every bit below or above its read-data pin, the rows
# taken in turn.  Widths count the scan twin, which replaces the flop after
# this stage.  The bit is the pattern's last group.
set row_orient {}
foreach placement_row [$block getRows] {
    dict set row_orient [lindex [$placement_row getOrigin] 1] [$placement_row getOrient]
}

set captures {}
foreach inst [$block getInsts] {
    set groups [regexp -inline $capture_pattern [plain_name $inst]]
    if {[llength $groups] > 0} {
        dict lappend captures [lindex $groups 1] [list [lindex $groups end] $inst]
    }
}

set placed_captures 0
dict for {bank bits} $captures {
    set macro [dict get $macros $bank]
    set box [$macro getBBox]
    set row_pitch [um $row_height]
    set core_y0 [um $core_ly]
    if {[$macro getOrient] eq "R0"} {
        set first [expr {$core_y0 + (([$box yMin] - [um $halo] - $core_y0) / $row_pitch - 1) * $row_pitch}]
        set step [expr {-$row_pitch}]
    } else {
        set first [expr {$core_y0 + (([$box yMax] + [um $halo] - $core_y0 + $row_pitch - 1) / $row_pitch) * $row_pitch}]
        set step $row_pitch
    }
    set rows_y {}
    for {set lane 0} {$lane < $capture_rows} {incr lane} {
        lappend rows_y [expr {$first + $lane * $step}]
    }

    set ordered {}
    foreach entry $bits {
        lassign $entry bit inst
        set pin [$macro findITerm "$capture_pin\[$bit\]"]
        lassign [$pin getAvgXY] ok pin_x pin_y
        lappend ordered [list $pin_x $inst]
    }
    set ordered [lsort -integer -index 0 $ordered]

    set next_x [lrepeat $capture_rows [um $core_lx]]
    set index 0
    foreach entry $ordered {
        lassign $entry pin_x inst
        set lane [expr {$index % $capture_rows}]
        set master [$inst getMaster]
        set width [$master getWidth]
        if {[dict exists $scan_map [$master getName]]} {
            set twin [$db findMaster [dict get $scan_map [$master getName]]]
            set width [expr {max($width, [$twin getWidth])}]
        }
        set site_step [um $site_width]
        set x [expr {[um $core_lx] + (($pin_x - $width / 2 - [um $core_lx]) / $site_step) * $site_step}]
        set x [expr {max($x, [lindex $next_x $lane])}]
        set y [lindex $rows_y $lane]
        if {$x + $width > [um $core_ux]} {
            error "capture register of bank $bank runs past the core edge"
        }
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lset next_x $lane [expr {$x + $width}]
        incr index
        incr placed_captures
    }
}
puts "capture registers: $placed_captures placed at the pin edges of [dict size $captures] macros"

# ============================================================================
# Pins
# ============================================================================

proc ports_in_order {patterns} {
    set ordered {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$::block getBTerms] {
            set name [plain_name $bterm]
            if {[string match $pattern $name]} {
                set bit 0
                regexp {\[([0-9]+)\]$} $name -> bit
                lappend group [list $bit $name]
            }
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend ordered [lindex $entry 1]
        }
    }
    return $ordered
}

# Side edges: the pins take the slots of side_pin_slots in turn, one period
# of side_pin_period tracks after another, centered in the band
set slots [llength $side_pin_slots]
foreach {edge patterns x} [list west $west_pins 0 east $east_pins $die_ux] {
    set names [ports_in_order $patterns]
    set periods [expr {([llength $names] + $slots - 1) / $slots}]
    set span [expr {$periods * $side_pin_period * $track_y_pitch}]
    set y0 [expr {round(($core_ly + ($band_height - $span) / 2) / $track_y_pitch) * $track_y_pitch}]
    set index 0
    foreach name $names {
        lassign [lindex $side_pin_slots [expr {$index % $slots}]] track layer
        set y [expr {$y0 + (($index / $slots) * $side_pin_period + $track) * $track_y_pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts [format "%s edge: %d pins over %.2f um" $edge $index $span]
}

# South edge: each chain's scan pins below the middle of its share of the
# width, the clock, reset, power-control and test pins in the middle
proc chain_x {first last index} {
    set count [expr {$last - $first + 1}]
    return [expr {$::core_lx + ($index - $first + 0.5) * $::core_width / $count}]
}
set wanted {}
foreach range [list $switched_chains $band_chains $tx_chains] {
    lassign $range first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        set x [chain_x $first $last $chain]
        lappend wanted [list $x "scan_in\[$chain\]"] [list [expr {$x + 0.01}] "scan_out\[$chain\]"]
    }
}
set x [expr {$core_lx + $core_width / 2 - [llength $south_center_pins] * $track_x_pitch}]
foreach name $south_center_pins {
    lappend wanted [list $x $name]
    set x [expr {$x + 2 * $track_x_pitch}]
}
set last_x -1
set index 0
foreach entry [lsort -real -index 0 $wanted] {
    lassign $entry x name
    set x [expr {max(round($x / $track_x_pitch) * $track_x_pitch, $last_x + $track_x_pitch)}]
    place_pin -pin_name $name -layer [lindex $south_pin_layers [expr {$index % 2}]] \
        -location [list $x 0] -force_to_die_boundary
    set last_x $x
    incr index
}
puts "south edge: $index pins"

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "unplaced pin: [plain_name $bterm]"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced pins without a place"
}

# ============================================================================
# Port registers
# ============================================================================

# Every register on a side pin stands at its edge of the band: the symbol
# ports' registers and both through-bus stages, stage 1 at the west end and
# stage 2 at the east end, so that the hop between them has the whole txclk
# period.  Each edge's registers fill the band's rows from the edge, in the
# order of their pins.
set edge_flops [dict create west {} east {}]
foreach inst [$block getInsts] {
    if {![dict exists $scan_map [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {D Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            set name [plain_name $bterm]
            foreach {edge patterns} [list west $west_pins east $east_pins] {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        dict lappend edge_flops $edge [list [lindex [$bterm getFirstPinLocation] 2] $inst]
                    }
                }
            }
        }
    }
}

dict for {edge flops} $edge_flops {
    set flops [lsort -integer -index 0 [lsort -unique $flops]]
    set count [llength $flops]
    for {set row 0} {$row < $band_rows} {incr row} {
        set y [um [expr {$core_ly + $row * $row_height}]]
        set x [expr {$edge eq "west" ? [um [expr {$core_lx + $port_hold_column}]] : [um [expr {$core_ux - $port_hold_column}]]}]
        foreach entry [lrange $flops [expr {$row * $count / $band_rows}] [expr {($row + 1) * $count / $band_rows - 1}]] {
            set inst [lindex $entry 1]
            set master [$inst getMaster]
            set width [expr {max([$master getWidth], [[$db findMaster [dict get $scan_map [$master getName]]] getWidth])}]
            if {$edge eq "east"} {
                set x [expr {$x - $width}]
            }
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            if {$edge eq "west"} {
                set x [expr {$x + $width}]
            }
        }
    }
    puts "port registers: $count at the $edge edge of the band"
}

# The hold cells' columns are kept free of other cells in global placement
foreach {x0 x1} [list $core_lx [expr {$core_lx + $port_hold_column}] [expr {$core_ux - $port_hold_column}] $core_ux] {
    set blockage [odb::dbBlockage_create $block [um $x0] [um $core_ly] [um $x1] [um $band_top]]
    $blockage setSoft
}

# ============================================================================
# Domains
# ============================================================================

assign_regions
save_stage floorplan
