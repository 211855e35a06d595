# ----------------------------------------------------------------------------
# pdn.tcl - power grid of both domains and the supply taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ============================================================================
# Supply nets
# ============================================================================

foreach {name type} [list $power_net POWER $switched_net POWER $ground_net GROUND] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}
connect_supplies

# ============================================================================
# Domains and grids
# ============================================================================

# TopMetal2 wide-line spacing (TM2.bR), within a pair and between pairs
set tm2_gap [expr {$tm2_pitch - 2 * $tm2_width - $tm2_spacing}]
if {$tm2_width > $tm2_wide_width && min($tm2_spacing, $tm2_gap) < $tm2_wide_spacing} {
    error "TopMetal2 straps of $tm2_width um lie $tm2_spacing and $tm2_gap um apart, under $tm2_wide_spacing um"
}

# The switched supply is the core domain, so that the macro grids (which the
# grid builder makes only in the core domain) reach VDD_SW.  The band is a
# region domain.  Its grid region runs 0.7 um past the band edge, or the VSS
# rail shared by the two domains at that edge loses its vias.
set band_box [lindex [[$block findRegion always_on] getBoundaries] 0]
set band_grid [odb::dbRegion_create $block always_on_grid]
odb::dbBox_create $band_grid [$band_box xMin] [$band_box yMin] \
    [$band_box xMax] [expr {[$band_box yMax] + [um $grid_region_overlap]}]

set_voltage_domain -name CORE -power $switched_net -ground $ground_net
set_voltage_domain -name BAND -region always_on_grid -power $power_net -ground $ground_net

# Switched region: VDD_SW rails, VDD_SW and VSS straps
define_pdn_grid -name switched -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid switched -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid switched -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid switched -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset $tm2_offset_switched
add_pdn_connect -grid switched -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid switched -layers {TopMetal1 TopMetal2}

# Always-on band: VDD rails, VDD and VSS straps on the same pitch, so that
# the VSS straps line up with those of the switched region
define_pdn_grid -name band -voltage_domains BAND -starts_with POWER
add_pdn_stripe -grid band -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid band -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid band -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset $tm2_offset_band
add_pdn_connect -grid band -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid band -layers {TopMetal1 TopMetal2}

# Macros: Metal5 straps across the Metal4 supply pins, one grid for each
# orientation since the pins flip with MX
foreach {orient offset first second} [list \
        R0 $m5_offset_r0 $switched_net $ground_net \
        MX $m5_offset_mx $ground_net $switched_net] {
    define_pdn_grid -name sram_$orient -macro -cells $sram_master -orient $orient -grid_over_boundary
    add_pdn_stripe -grid sram_$orient -layer Metal5 -width $m5_width -spacing $m5_spacing \
        -pitch $m5_pitch -offset $offset -nets [list $first $second]
    add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}

# Straps are left at full length, so that they reach the core edges for the
# taps.  The grid builder reports the switched VSS as cut off from the band's
# until the bridges below join them.
pdngen -dont_add_pins -skip_trim

# ============================================================================
# VSS across the band edge
# ============================================================================

set tm1 [$tech findLayer TopMetal1]
set ground [$block findNet $ground_net]
set ground_wire [lindex [$ground getSWires] 0]
set band_top [$band_box yMax]
set below {}
set above {}
foreach swire [$ground getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $tm1} {
            continue
        }
        if {[$sbox yMax] <= $band_top + [um $grid_region_overlap] && [$sbox yMax] >= $band_top - [um $row_height]} {
            dict set below [$sbox xMin] [list [$sbox xMax] [$sbox yMax]]
        } elseif {[$sbox yMin] >= $band_top && [$sbox yMin] <= $band_top + [um $row_height]} {
            dict set above [$sbox xMin] [$sbox yMin]
        }
    }
}
set bridges 0
dict for {x0 lower} $below {
    if {[dict exists $above $x0]} {
        lassign $lower x1 y0
        odb::dbSBox_create $ground_wire $tm1 $x0 $y0 $x1 [dict get $above $x0] STRIPE
        incr bridges
    }
}
puts "VSS straps joined across the band edge: $bridges"

# ============================================================================
# Supply taps
# ============================================================================

# The taps reach tap_depth into the core at the north and south edges; no
# TopMetal2 strap may come nearer to them than the wide-line spacing, or the
# strap's vias and the tap's short
set tm2_layer [$tech findLayer TopMetal2]
set core_box [$block getCoreArea]
set tap_clear [um [expr {$tap_depth + $tm2_wide_spacing}]]
foreach net_name [list $power_net $switched_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $tm2_layer} {
                continue
            }
            if {[$sbox yMax] > [$core_box yMax] - $tap_clear || [$sbox yMin] < [$core_box yMin] + $tap_clear} {
                error [format "%s TopMetal2 strap at y %.2f to %.2f um runs into the taps' %.2f um at the core edges" \
                    $net_name [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}] \
                    [expr {$tap_clear / double($dbu)}]]
            }
        }
    }
}

# Each tap is a TopMetal2 pin from the die edge onto the end of a TopMetal1
# strap of its net, joined by a TopVia2 array.
set tv2 [$tech findLayer TopVia2]
set tm2 [$tech findLayer TopMetal2]
set via_cut     [um 0.9]
set via_space   [um 1.06]
set via_enclose [um 0.5]

proc strap_centers {net} {
    set centers {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $::tm1} {
                lappend centers [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax] \
                    [expr {[$sbox xMax] - [$sbox xMin]}]]
            }
        }
    }
    return $centers
}

set die [$block getDieArea]
set core [$block getCoreArea]
set tap_count 0
foreach {edge taps} [list north $tap_count_north south $tap_count_south] {
    foreach {name count} $taps {
        set net [$block findNet $name]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setIoType INOUT
            $bterm setSigType [$net getSigType]
        }
        set swire [lindex [$net getSWires] 0]

        # Straps that reach this edge
        set straps {}
        foreach strap [strap_centers $net] {
            lassign $strap x y0 y1 width
            if {($edge eq "north" && $y1 >= [$core yMax] - [um $tap_depth] / 2) ||
                ($edge eq "south" && $y0 <= [$core yMin] + [um $tap_depth] / 2)} {
                lappend straps $strap
            }
        }
        if {[llength $straps] < $count} {
            error "$name: [llength $straps] straps reach the $edge edge, $count taps wanted"
        }

        for {set i 0} {$i < $count} {incr i} {
            set target [expr {[$core xMin] + ($i + 0.5) * ([$core xMax] - [$core xMin]) / $count}]
            set best [lindex [lsort -real -index 0 [lmap strap $straps {
                list [expr {abs([lindex $strap 0] - $target)}] {*}$strap
            }]] 0]
            lassign $best - x y0 y1 width
            set x0 [expr {$x - [um $tap_width] / 2}]
            set x1 [expr {$x + [um $tap_width] / 2}]
            if {$edge eq "north"} {
                set ty0 [expr {[$core yMax] - [um $tap_depth]}]
                set ty1 [$die yMax]
                set vy0 $ty0
                set vy1 [expr {min($y1, [$core yMax])}]
            } else {
                set ty0 [$die yMin]
                set ty1 [expr {[$core yMin] + [um $tap_depth]}]
                set vy0 [expr {max($y0, [$core yMin])}]
                set vy1 $ty1
            }
            odb::dbSBox_create $swire $tm2 $x0 $ty0 $x1 $ty1 STRIPE

            # Via array over the strap's end
            set columns [expr {($width - 2 * $via_enclose + $via_space) / ($via_cut + $via_space)}]
            set rows [expr {($vy1 - $vy0 - 2 * $via_enclose + $via_space) / ($via_cut + $via_space)}]
            set via [odb::dbVia_create $block "tap_${name}_${edge}_$i"]
            set params [odb::dbViaParams]
            $params setBottomLayer $tm1
            $params setCutLayer $tv2
            $params setTopLayer $tm2
            $params setXCutSize $via_cut
            $params setYCutSize $via_cut
            $params setXCutSpacing $via_space
            $params setYCutSpacing $via_space
            $params setXBottomEnclosure $via_enclose
            $params setYBottomEnclosure $via_enclose
            $params setXTopEnclosure $via_enclose
            $params setYTopEnclosure $via_enclose
            $params setNumCutRows $rows
            $params setNumCutCols $columns
            $via setViaParams $params
            odb::dbSBox_create $swire $via $x [expr {($vy0 + $vy1) / 2}] STRIPE

            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tm2 $x0 $ty0 $x1 $ty1
            $pin setPlacementStatus FIRM
            incr tap_count
        }
        puts "supply taps: $count of $name on the $edge edge"
    }
}

foreach name [list $power_net $switched_net $ground_net] {
    check_power_grid -net $name -floorplanning
}

save_stage pdn
