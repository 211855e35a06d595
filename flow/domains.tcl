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

proc name_domain {name} {
    return [expr {[is_switched_name $name] ? "switched" : "always_on"}]
}

# Put every cell into its domain's region.  Synthesis keeps the canceller as
# a module, so every cell of the netlist goes by its name: under u_canceller
# it is switched, elsewhere always-on.  Cells that layout adds later have no
# such name and go by their neighbours: a cell fed by switched logic is
# switched (the clamps isolate it), a cell that feeds always-on logic is
# always-on, and a cell whose every load is switched is switched.  On the
# netlist the same rule runs over the unnamed cells from the named ones, as a
# check of the names, and any cell on which the two disagree stops the flow.
# Cells added after placement are moved inside their region before
# legalization.
proc assign_regions {} {
    set regions(always_on) [$::block findRegion always_on]
    set regions(switched)  [$::block findRegion switched]
    set first [expr {![llength [$regions(always_on) getRegionInsts]] && ![llength [$regions(switched) getRegionInsts]]}]

    set open {}
    foreach inst [$::block getInsts] {
        set region [$inst getRegion]
        set name [plain_name $inst]
        if {$region ne "NULL"} {
            set domain($inst) [$region getName]
        } elseif {[is_macro $inst]} {
            set domain($inst) switched
        } elseif {$first && ![regexp $::anonymous_pattern $name]} {
            set domain($inst) [name_domain $name]
            $regions($domain($inst)) addInst $inst
        } else {
            dict set open $inst 1
        }
    }

    # Open cells fed by switched logic, and always-on cells that switched
    # logic reaches without a clamp
    set fed {}
    set unclamped {}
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
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $open $inst]} {
                if {![dict exists $fed $inst]} {
                    dict set fed $inst 1
                    lappend nets {*}[output_nets $inst]
                }
            } elseif {$domain($inst) eq "always_on" &&
                    !([regexp $::clamp_pattern [plain_name $inst]] && [[$iterm getMTerm] getName] eq $::clamp_data_pin)} {
                dict set unclamped [plain_name $inst] 1
            }
        }
        foreach bterm [$net getBTerms] {
            dict set unclamped "port [plain_name $bterm]" 1
        }
    }
    if {[dict size $unclamped] > 0} {
        error "switched logic reaches [dict size $unclamped] always-on cells or ports without a clamp,\
            such as [join [lrange [dict keys $unclamped] 0 4] {, }]"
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
    set disagreements {}
    set band_top [lindex [region_box $regions(always_on)] 3]
    foreach inst [dict keys $open] {
        set rule ""
        if {[dict exists $fed $inst]} {
            set rule switched
            if {[dict exists $feeds $inst]} {
                incr crossings
            }
        } elseif {[dict exists $feeds $inst]} {
            set rule always_on
        }
        if {$first} {
            set choice [name_domain [plain_name $inst]]
            if {$rule ne "" && $rule ne $choice} {
                lappend disagreements "[plain_name $inst] ($choice by name, $rule by its neighbours)"
            }
        } elseif {$rule ne ""} {
            set choice $rule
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
    if {[llength $disagreements] > 0} {
        error "[llength $disagreements] cells sit in another domain than their neighbours put them in,\
            such as [join [lrange $disagreements 0 4] {, }]"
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
    if {$first} {
        puts "regions: [dict size $open] unnamed cells by name ($added(always_on) always-on, $added(switched) switched),\
            [expr {[dict size $fed] + [dict size $feeds]}] of them confirmed by their neighbours"
    } else {
        puts "regions: $added(always_on) new cells joined always-on by their neighbours, $added(switched) switched,\
            $moved moved into their region"
    }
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

# Stop on any cell that lies outside its region
proc check_regions {} {
    set stray 0
    foreach name {always_on switched} {
        set region [$::block findRegion $name]
        lassign [region_box $region] x0 y0 x1 y1
        foreach inst [$region getRegionInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
                incr stray
            }
        }
    }
    if {$stray > 0} {
        error "$stray cells lie outside their region"
    }
}

# Hold and antenna repair put a new cell only into the rows of its
# neighbours' region, and the full rows of the port registers and the macro
# channels then leave no room for a hold cell.  Around such a step every
# cell leaves its region and the fences become guides.  Setup repair keeps
# the fences: released, it shares buffers across the two domains.  restore_fences puts the cells
# back by name, since the step may have removed some, and the new cells then
# join by their neighbours (assign_regions) before legalization.
proc release_fences {} {
    set ::fence_members {}
    foreach name {always_on switched} {
        set region [$::block findRegion $name]
        foreach inst [$region getRegionInsts] {
            dict lappend ::fence_members $name [$inst getName]
            $region removeInst $inst
        }
        $region setRegionType SUGGESTED
    }
}

proc restore_fences {} {
    dict for {name members} $::fence_members {
        set region [$::block findRegion $name]
        foreach inst_name $members {
            set inst [$::block findInst $inst_name]
            if {$inst ne "NULL"} {
                $region addInst $inst
            }
        }
        $region setRegionType EXCLUSIVE
    }
}

# Hold repair at the fast corner, with fences released for the new cells.
# The SRAM inputs get their larger margin as extra hold uncertainty at the
# macro clock pins, taken off again after the repair.
proc repair_hold {} {
    set macro_clock_pins [get_pins -hierarchical {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $macro_clock_pins
    release_fences
    repair_timing -hold -hold_margin $::hold_margin
    restore_fences
    unset_clock_uncertainty -hold $macro_clock_pins
    assign_regions
    detailed_placement
    connect_supplies
}

# Names of all cells, to tell the cells that a stage adds
proc cell_names {} {
    set names [dict create]
    foreach inst [$::block getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Stop on any power pin off its domain's net, and count the cells added
# since the names were taken, by domain
proc check_supplies {stage old_cells} {
    set added [dict create always_on 0 switched 0]
    set wrong 0
    foreach inst [$::block getInsts] {
        set domain [expr {[is_macro $inst] ? "switched" : [[$inst getRegion] getName]}]
        set wanted [expr {$domain eq "switched" ? $::switched_net : $::power_net}]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            set net [$iterm getNet]
            if {$type eq "POWER" && ($net eq "NULL" || [$net getName] ne $wanted) ||
                $type eq "GROUND" && ($net eq "NULL" || [$net getName] ne $::ground_net)} {
                incr wrong
            }
        }
        if {![dict exists $old_cells [$inst getName]]} {
            dict incr added $domain
        }
    }
    puts "$stage supplies of new cells: [dict get $added always_on] on $::power_net,\
        [dict get $added switched] on $::switched_net, $wrong supply pins of any cell off their net"
    if {$wrong > 0} {
        error "$wrong supply pins are not on their domain's nets"
    }
}
