# ----------------------------------------------------------------------------
# port_buffers.tcl - input port buffers beside their pins
# ----------------------------------------------------------------------------

# Sourced by the clock tree stage on the built tree.  An input's buffer joins
# the region of its loads, and where a macro column stands over the band, the
# nearest switched rows to a south pin lie above the macro: the buffer went
# there, up to 520 um from its pin, and the timing models lump that wire into
# the pin's capacitance.  Such a buffer moves into the band beside its pin,
# where the power intent puts a top-level cell anyway, and drives the wire
# itself.  A signal from the band into the switched region needs no clamp.
set always_on [$block findRegion always_on]
lassign [region_box $always_on] band_x0 band_y0 band_x1 band_y1
set reach [expr {round($port_reach * $dbu)}]

proc band_spot {bterm inst} {
    global band_x0 band_y0 band_x1 band_y1
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, $band_x0), $band_x1 - $width)}]
    set y [expr {min(max($pin_y - $height / 2, $band_y0), $band_y1 - $height)}]
    return [list $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}

proc pin_distance {bterm inst} {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [$inst getLocation] x y
    return [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
}

# Data inputs
set moved 0
set farthest 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT" ||
            [$bterm getSigType] eq "CLOCK" || [plain_name $bterm] in {clk txclk}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
    }
    set distance [pin_distance $bterm $buffer]
    if {$distance <= $reach} {
        continue
    }
    lassign [band_spot $bterm $buffer] x y spot
    if {$spot > $reach} {
        puts "port buffer [plain_name $buffer] of [plain_name $bterm] left, no band site within reach"
        continue
    }
    if {[[$buffer getMaster] getName] ne $port_buffer} {
        $buffer swapMaster [$db findMaster $port_buffer]
    }
    set region [$buffer getRegion]
    if {$region ne "NULL" && $region ne $always_on} {
        $region removeInst $buffer
    }
    $always_on addInst $buffer
    $buffer setLocation $x $y
    set farthest [expr {max($farthest, $distance)}]
    puts [format "port buffer %s of %s moved from %.1f um to the band beside its pin" \
        [plain_name $buffer] [plain_name $bterm] [expr {double($distance) / $dbu}]]
    incr moved
}

detailed_placement
puts [format "port buffers: %d moved into the band, from up to %.1f um" $moved [expr {double($farthest) / $dbu}]]
