# ----------------------------------------------------------------------------
# domains.tcl - region and supplies of every cell by domain
# ----------------------------------------------------------------------------

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc is_switched_name {name} {
    return [regexp "^$::switched_prefix\[./\]" $name]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc region_box {region} {
    set box [lindex [$region getBoundaries] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Put every cell into its domain's region.  Registers, macros and kept cells
# go by their hierarchical names.  Synthesis leaves combinational cells
# without names, and later steps add buffers, so the others go by their
# neighbours: a cell fed by switched logic is switched (the clamps isolate
# it), a cell that feeds always-on logic is always-on, and a cell whose every
# load is switched is switched.  Cells added after placement are moved inside
# their region before legalization.
proc assign_regions {} {
    set regions(always_on) [$::block findRegion always_on]
    set regions(switched)  [$::block findRegion switched]
    set first [expr {![info exists ::regions_assigned]}]
    set ::regions_assigned 1

    set open {}
    foreach inst [$::block getInsts] {
        set region [$inst getRegion]
        set name [plain_name $inst]
        if {$region ne "NULL"} {
            set domain($inst) [$region getName]
        } elseif {[is_macro $inst]} {
            set domain($inst) switched
        } elseif {$first && [is_switched_name $name]} {
            set domain($inst) switched
            $regions(switched) addInst $inst
        } elseif {$first && ![regexp $::anonymous_pattern $name]} {
            set domain($inst) always_on
            $regions(always_on) addInst $inst
        } else {
            dict set open $inst 1
        }
    }

    # Open cells fed by switched logic
    set fed {}
    set nets {}
    foreach inst [array names domain] {
        if {$domain($inst) eq "switched"} {
            lappend nets {*}[output_nets $inst]
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $open $inst] && ![dict exists $fed $inst]} {
                dict set fed $inst 1
                lappend nets {*}[output_nets $inst]
            }
        }
    }

    # Open cells that feed always-on logic or ports; a clamp's data pin is
    # where switched signals may enter the band
    set feeds {}
    set nets {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    foreach inst [array names domain] {
        if {$domain($inst) ne "always_on"} {
            continue
        }
        set clamp [regexp $::clamp_pattern [plain_name $inst]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] &&
                    !($clamp && [[$iterm getMTerm] getName] eq $::clamp_data_pin)} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [dict exists $open $inst] && ![dict exists $feeds $inst]} {
                dict set feeds $inst 1
                lappend nets {*}[input_nets $inst]
            }
        }
    }

    set added(always_on) 0
    set added(switched) 0
    set crossings 0
    set band_top [lindex [region_box $regions(always_on)] 3]
    foreach inst [dict keys $open] {
        if {[dict exists $fed $inst]} {
            set choice switched
            if {[dict exists $feeds $inst]} {
                incr crossings
            }
        } elseif {[dict exists $feeds $inst]} {
            set choice always_on
        } elseif {[llength [output_nets $inst]] > 0} {
            set choice switched
        } else {
            lassign [$inst getLocation] x y
            set choice [expr {[$inst isPlaced] && $y >= $band_top ? "switched" : "always_on"}]
        }
        $regions($choice) addInst $inst
        incr added($choice)
    }
    if {$crossings > 0} {
        error "$crossings cells carry switched logic into always-on cells without a clamp"
    }

    # Move stray cells inside their region
    set moved 0
    foreach name {always_on switched} {
        lassign [region_box $regions($name)] x0 y0 x1 y1
        foreach inst [$regions($name) getRegionInsts] {
            if {![$inst isPlaced] || [$inst isFixed]} {
                continue
            }
            set box [$inst getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            set x [expr {min(max([$box xMin], $x0), $x1 - $width)}]
            set y [expr {min(max([$box yMin], $y0), $y1 - $height)}]
            if {$x != [$box xMin] || $y != [$box yMin]} {
                $inst setLocation $x $y
                incr moved
            }
        }
    }
    puts "regions: $added(always_on) cells joined always-on by their neighbours, $added(switched) switched, $moved moved into their region"
}

# Tie every supply pin to its domain's net: VDD in the band, VDD_SW in the
# switched region and on the macros, VSS everywhere.
proc connect_supplies {} {
    set power(always_on) [$::block findNet $::power_net]
    set power(switched)  [$::block findNet $::switched_net]
    set ground           [$::block findNet $::ground_net]
    set count(always_on) 0
    set count(switched)  0
    set open 0
    foreach inst [$::block getInsts] {
        if {[is_macro $inst]} {
            set domain switched
        } else {
            set region [$inst getRegion]
            if {$region eq "NULL"} {
                puts "no region: [plain_name $inst]"
                incr open
                continue
            }
            set domain [$region getName]
        }
        set supplied 0
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect $power($domain)
                $iterm setSpecial
                set supplied 1
            } elseif {$type eq "GROUND"} {
                $iterm connect $ground
                $iterm setSpecial
            }
        }
        if {$supplied} {
            incr count($domain)
        }
    }
    puts "supplies: $count(always_on) cells on $::power_net, $count(switched) on $::switched_net, all on $::ground_net"
    if {$open > 0} {
        error "$open cells have no domain"
    }
}
