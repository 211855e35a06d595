# ----------------------------------------------------------------------------
# trees.tcl - buffer trees for nets of high fanout
# ----------------------------------------------------------------------------

# Repair alone strings buffers in long chains along nets that span the die
# (30 levels on the scan enable), so the widest nets get a tree first.  Loads
# are split by domain and by zone (the band, the center column and each macro
# channel).  With channel_trees set, the loads of a channel are reduced to
# one root at the channel's mouth, so that each net crosses a mouth once;
# those of the band and the center to as many roots as one buffer drives.  Within a zone loads are split across the
# longer side of their box into groups that fit one buffer, and each level of
# buffers is grouped the same way.  With channel_trees set, every net with
# loads in several channels (the macros' shared address, data, mask and BIST
# inputs) gets a root in each of its channels too, besides the nets of high
# fanout.

# Zone of a point: band, center, or the channel of a side column counted by
# the macros below it.  A pin on the north edge of an MX macro lies just
# below that macro's top and belongs to the channel above it, so tops count
# within one halo.
proc zone_of {x y} {
    if {$y < $::tree_band_top} {
        return band
    }
    foreach side {west east} {
        lassign [dict get $::tree_columns $side] x0 x1
        if {$x >= $x0 && $x < $x1} {
            set below 0
            foreach top [dict get $::tree_macro_tops $side] {
                if {$top <= $y + ($::channel_trees ? [um $::halo] : 0)} {
                    incr below
                }
            }
            return $side$below
        }
    }
    return center
}

proc split_pins {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    # Groups of exactly the buffer's fanout, but for one
    set groups [expr {([llength $pins] + $size - 1) / $size}]
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $pins]
    set half [expr {(($groups + 1) / 2) * $size}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_pins [lrange $sorted $half end] $size]]
}

proc build_tree {net domain pins} {
    set region [$::block findRegion $domain]
    lassign [region_box $region] x0 y0 x1 y1
    set master [$::db findMaster $::tree_buffer]
    set added 0
    set zones [dict create]
    foreach pin $pins {
        dict lappend zones [zone_of [lindex $pin 0] [lindex $pin 1]] $pin
    }
    set roots {}
    dict for {zone members} $zones {
        if {!$::channel_trees || ![is_channel $zone]} {
            lappend roots {*}[reduce_pins $members $master $region $x0 $y0 $x1 $y1 added $::tree_fanout]
            continue
        }
        # A channel's root stands at its mouth, so that the net above it
        # stays in the center column and enters the channel there
        set before $added
        set root [lindex [reduce_pins $members $master $region $x0 $y0 $x1 $y1 added 1] 0]
        if {$added > $before} {
            lassign $root x y iterm
            set buffer [$iterm getInst]
            lassign [$buffer getLocation] bx by
            set side [string range $zone 0 3]
            lassign [dict get $::tree_columns $side] cx0 cx1
            set bx [expr {$side eq "west" ? $cx1 - [$master getWidth] : $cx0}]
            $buffer setLocation $bx $by
            set root [list [expr {$bx + [$master getWidth] / 2}] $y $iterm]
        }
        lappend roots $root
    }
    # Buffers above the channels' roots stand in the center column, whose
    # wires reach every mouth without crossing another
    if {$::channel_trees && [llength [lsearch -all -not -inline [dict keys $zones] band]] > 1} {
        lassign [dict get $::tree_columns west] - x0
        lassign [dict get $::tree_columns east] x1 -
    }
    set pins [reduce_pins $roots $master $region $x0 $y0 $x1 $y1 added $::tree_fanout]
    foreach pin $pins {
        set iterm [lindex $pin 2]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    return $added
}

proc is_channel {zone} {
    return [expr {$zone ne "band" && $zone ne "center"}]
}

# Buffers over groups of pins, level by level, until no more than target
# pins are left
proc reduce_pins {pins master region x0 y0 x1 y1 count target} {
    upvar $count added
    set width [$master getWidth]
    set height [$master getHeight]
    while {[llength $pins] > $target} {
        set next {}
        foreach group [split_pins $pins $::tree_fanout] {
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                incr sum_x [lindex $pin 0]
                incr sum_y [lindex $pin 1]
            }
            set x [expr {min(max($sum_x / [llength $group] - $width / 2, $x0), $x1 - $width)}]
            set y [expr {min(max($sum_y / [llength $group] - $height / 2, $y0), $y1 - $height)}]
            set name "tree_[incr ::tree_count]"
            set buffer [odb::dbInst_create $::block $master $name]
            set branch [odb::dbNet_create $::block "${name}_net"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $region addInst $buffer
            foreach pin $group {
                set iterm [lindex $pin 2]
                $iterm disconnect
                $iterm connect $branch
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $branch
                } elseif {[$iterm isInputSignal]} {
                    lappend next [list [expr {$x + $width / 2}] [expr {$y + $height / 2}] $iterm]
                }
            }
            incr added
        }
        set pins $next
    }
    return $pins
}

proc build_fanout_trees {} {
    # Zones from the band edge and the macro columns
    set ::tree_band_top [lindex [region_box [$::block findRegion always_on]] 3]
    set core [$::block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set ::tree_columns [dict create west {0 0} east {0 0}]
    set ::tree_macro_tops [dict create west {} east {}]
    set west_edge [$core xMin]
    set east_edge [$core xMax]
    foreach inst [$::block getInsts] {
        if {![is_macro $inst]} {
            continue
        }
        set box [$inst getBBox]
        set side [expr {[$box xMin] < $middle ? "west" : "east"}]
        dict lappend ::tree_macro_tops $side [$box yMax]
        if {$side eq "west"} {
            set west_edge [expr {max($west_edge, [$box xMax] + [um $::halo])}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin] - [um $::halo])}]
        }
    }
    dict set ::tree_columns west [list [$core xMin] $west_edge]
    dict set ::tree_columns east [list $east_edge [$core xMax]]

    set clock_pins {CLK A_CLK A_BIST_CLK GATE}
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set loads [dict create always_on {} switched {}]
        set count 0
        set channels [dict create]
        set skip 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match $::tie_pattern [[[$iterm getInst] getMaster] getName]]} {
                set skip 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[lsearch -exact $clock_pins [[$iterm getMTerm] getName]] >= 0} {
                set skip 1
                break
            }
            if {[is_macro $inst]} {
                set domain switched
            } else {
                set domain [[$inst getRegion] getName]
            }
            lassign [$iterm getAvgXY] ok x y
            dict lappend loads $domain [list $x $y $iterm]
            set zone [zone_of $x $y]
            if {[is_channel $zone]} {
                dict set channels $zone 1
            }
            incr count
        }
        set spans [expr {$::channel_trees && [dict size $channels] >= $::tree_min_channels}]
        if {!$skip && ($count >= $::tree_min_fanout || $spans)} {
            lappend nets [list $net $loads]
        }
    }
    foreach entry $nets {
        lassign $entry net loads
        set added 0
        dict for {domain pins} $loads {
            if {[llength $pins] > 0} {
                incr added [build_tree $net $domain $pins]
            }
        }
        puts [format "fanout tree: %5d loads, %4d buffers on %s" \
            [expr {[llength [dict get $loads always_on]] + [llength [dict get $loads switched]]}] \
            $added [plain_name $net]]
    }
}
