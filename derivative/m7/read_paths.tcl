# ----------------------------------------------------------------------------
# read_paths.tcl - read paths, clock offset and clock slew of a layout
# ----------------------------------------------------------------------------

set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow load.tcl]

extract_routed

proc exact_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# ============================================================================
# Read paths by bank
# ============================================================================

# Setup at the slow corner and hold at the fast one, from A_CLK through
# A_DOUT into the capture registers, and from the capture registers on
set banks {}
foreach inst [$block getInsts] {
    if {[regexp $macro_pattern [plain_name $inst] -> bank]} {
        dict set banks $bank [plain_name $inst]
    }
}
foreach bank [lsort -integer [dict keys $banks]] {
    set dout [get_pins [exact_name [dict get $banks $bank]]/A_DOUT*]
    set line [format "read bank %d" $bank]
    foreach {check delay corner} {setup max slow hold min fast} {
        set path [lindex [find_timing_paths -through $dout -path_delay $delay -scenes $corner -group_path_count 1] 0]
        append line [format "  %s %s %7.3f ns" $check $corner [get_property $path slack]]
    }
    set captures [get_cells -hierarchical [format {*g_bank\[%d\]*capture_*_q*} $bank]]
    foreach {check delay corner} {setup max slow hold min fast} {
        set path [lindex [find_timing_paths -from $captures -path_delay $delay -scenes $corner -group_path_count 1] 0]
        append line [format "  onward %s %s %7.3f ns" $check $corner [get_property $path slack]]
    }
    puts $line
}

# ============================================================================
# Clock offset
# ============================================================================

# Late arrival of the rising edge of clk at the capture registers, the other
# switched registers, the band's registers and the macros
set groups [dict create capture {} other {} band {} macros {}]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[is_macro $inst]} {
        dict lappend groups macros [get_pins [exact_name $name]/A_CLK]
    } elseif {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
        if {[regexp $capture_pattern $name]} {
            dict lappend groups capture [get_pins [exact_name $name]/CLK]
        } elseif {[is_switched_name $name]} {
            dict lappend groups other [get_pins [exact_name $name]/CLK]
        } else {
            dict lappend groups band [get_pins [exact_name $name]/CLK]
        }
    }
}
foreach corner $corners {
    set means {}
    dict for {group pins} $groups {
        set times {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
            foreach {- late} [regexp -all -inline {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text] {
                lappend times $late
            }
        }
        if {[llength $times] == 0} {
            continue
        }
        dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set ranges $group [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        puts [format "clock group %-4s %-8s %5d pins  %.3f to %.3f ns (mean %.3f)  skew %.3f ns" $corner $group \
            [llength $times] {*}[dict get $ranges $group] [dict get $means $group] \
            [expr {[lindex [dict get $ranges $group] 1] - [lindex [dict get $ranges $group] 0]}]]
    }
    puts [format "clock offset %-4s capture %.3f ns (%.3f to %.3f), other switched %.3f ns, macros %.3f ns;\
        offset %.3f ns, %.3f ns to the macros" $corner \
        [dict get $means capture] {*}[dict get $ranges capture] [dict get $means other] [dict get $means macros] \
        [expr {[dict get $means capture] - [dict get $means other]}] \
        [expr {[dict get $means capture] - [dict get $means macros]}]]
}

# ============================================================================
# Clock slew
# ============================================================================

# Every pin of the clock networks from the ports through buffers, delay
# cells and clock gates to the register and macro clock pins, at the slow
# corner (the larger slew of the session's corners)
set worst [dict create]
set over 0
set count 0
foreach port {clk txclk} {
    set nets [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[plain_name $inst]/[[$iterm getMTerm] getName]"
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set kind [expr {[$master isBlock] ? "macro" :
                [$inst findITerm GCLK] ne "NULL" ? "gate" :
                [$master isSequential] ? "register" : "tree"}]
            set slew [get_property [get_pins [exact_name $name]] slew_max]
            incr count
            if {$slew > 0.150} {
                puts [format "clock slew over 150 ps: %.1f ps at %s" [expr {1000 * $slew}] $name]
                incr over
            }
            if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $slew $name]
            }
            if {[$iterm isInputSignal] && ($kind eq "tree" || $kind eq "gate")} {
                lappend nets {*}[output_nets $inst]
            }
        }
    }
}
dict for {kind entry} $worst {
    puts [format "clock slew %-8s worst %.1f ps at %s" $kind [expr {1000 * [lindex $entry 0]}] [lindex $entry 1]]
}
puts "clock slew: $count pins, $over over 150 ps"
