# ----------------------------------------------------------------------------
# clock_roots.tcl - a clock root beside each clock port's pin
# ----------------------------------------------------------------------------

# Sourced by the clock tree stage on the built tree (tree_scripts).  Where a
# clock port's loads lie farther than clock_root_reach from its pin, a root
# buffer, the largest tree buffer, goes into the band beside the pin and
# drives them, so that the port's driver sees one short load.
set always_on [$block findRegion always_on]
lassign [region_box $always_on] band_x0 band_y0 band_x1 band_y1
set reach [expr {round($clock_root_reach * $dbu)}]

proc root_distance {bterm inst} {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [$inst getLocation] x y
    return [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
}

# With buffers at most 400 um apart, the tree builder left the derivative's
# txclk port driving two level-one buffers up to 360 um away, and the models
# then carry that net as an 83 fF pin load as well.
set roots 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" ||
            !([$bterm getSigType] eq "CLOCK" || [plain_name $bterm] in {clk txclk})} {
        continue
    }
    set distance 0
    foreach iterm [$net getITerms] {
        set distance [expr {max($distance, [root_distance $bterm [$iterm getInst]])}]
    }
    if {$distance <= $reach} {
        continue
    }
    set before [cell_names]
    set master [$db findMaster [lindex $cts_buffers end]]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x - [$master getWidth] / 2, $band_x0), $band_x1 - [$master getWidth])}]
    set y [expr {min(max($pin_y, $band_y0), $band_y1 - [$master getHeight])}]
    insert_buffer -net [get_nets [plain_name $net]] -buffer_cell [lindex $cts_buffers end] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_root_[plain_name $bterm] -net_name clock_root_net_[plain_name $bterm]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $always_on addInst $inst
            puts [format "clock root %s of %s beside its pin, loads up to %.1f um away" \
                [plain_name $inst] [plain_name $bterm] [expr {double($distance) / $dbu}]]
            incr roots
        }
    }
}

detailed_placement
puts "clock roots: $roots added"
