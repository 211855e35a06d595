# ----------------------------------------------------------------------------
# check_lib_arcs.tcl - port slacks of the routed block or its model
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
if {[info exists ::env(RESPIN_SETTINGS)] && $::env(RESPIN_SETTINGS) ne ""} {
    source $::env(RESPIN_SETTINGS)
}

# A timing-only session (sta) has no thread setting.
if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
}

set side   $::env(SIDE)
set corner $::env(CORNER)
if {$side ni {layout model}} {
    error "SIDE is layout or model, not $side"
}

# ============================================================================
# Libraries
# ============================================================================

# The typical corner is the kit's 1.20 V, 25 C set, unless the settings name
# their own.
if {![info exists typ_libs]} {
    set typ_libs [list \
        $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit_ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
}
if {[info exists ::env(LIBS)] && $::env(LIBS) ne ""} {
    set libs $::env(LIBS)
} elseif {[info exists ${corner}_libs]} {
    set libs [set ${corner}_libs]
} else {
    error "no cell libraries for corner $corner"
}
foreach lib $libs {
    if {![file readable $lib]} {
        error "cell library $lib is missing"
    }
    read_liberty $lib
}

# ============================================================================
# Design
# ============================================================================

if {$side eq "layout"} {
    read_db $::env(DB)
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(TOP_VERILOG)
    link_design $::env(TOP)
}

# ============================================================================
# Port budgets
# ============================================================================

# The constraints give each port budget against the clock arrival at one
# reference register.  The layout session notes that pin for every clock.
# A model holds its clock tree inside its arcs and has no such pin, so its
# session drops the reference and moves each budget by the arrival that the
# layout's analysis takes at the pin: the late one where the budget launches
# a late path (input -max, output -min), the early one otherwise.
rename set_input_delay  tool_set_input_delay
rename set_output_delay tool_set_output_delay
set references {}
set offsets [expr {[info exists ::env(OFFSETS)] ? $::env(OFFSETS) : {}}]

proc port_delay {direction words} {
    global references offsets side
    set clock ""
    set reference ""
    set bounds {}
    set options {}
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                set clock [get_name [lindex [get_clocks [lindex $words [incr index]]] 0]]
                lappend options -clock $clock
            }
            -reference_pin {
                set reference [lindex $words [incr index]]
            }
            -max - -min {
                lappend bounds [string range $word 1 end]
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend options $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    lassign $positional value objects
    if {[llength $positional] != 2} {
        error "set_${direction}_delay $words: expected a delay and a list of ports"
    }

    if {$side eq "layout"} {
        if {$reference ne ""} {
            set name [get_full_name $reference]
            if {[dict exists $references $clock] && [lindex [dict get $references $clock] 0] ne $name} {
                error "clock $clock has two reference pins, [lindex [dict get $references $clock] 0] and $name"
            }
            dict set references $clock [list $name $reference]
        }
        tool_set_${direction}_delay {*}$words
        return
    }

    if {![llength $bounds]} {
        set bounds {max min}
    }
    foreach bound $bounds {
        set shift 0.0
        if {$clock ne "" && [dict exists $offsets $clock]} {
            lassign [dict get $offsets $clock] early late
            set shift [dict get [dict create \
                input,max $late input,min $early output,max [expr {-$early}] output,min [expr {-$late}]] \
                $direction,$bound]
        }
        tool_set_${direction}_delay {*}$options -$bound [expr {$value + $shift}] $objects
    }
}
proc set_input_delay  {args} { port_delay input  $args }
proc set_output_delay {args} { port_delay output $args }

set clock_tree_built 1
read_sdc $::env(SDC)

# ============================================================================
# Results
# ============================================================================

set out [open $::env(RESULT) w]

# Reference pins and their clock arrival, early and late
dict for {clock reference} $references {
    lassign $reference name pin
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $name"
    }
    puts $out [format "reference %s %s %.6f %.6f" $clock $name $early $late]
}

# A path under set_max_delay can end on a pin that has no timing check, where
# case analysis stops it (rst_n at the reset gate in shift).  A model has no
# arc there, so such ends are listed as open and not compared.
proc checked_end {pin} {
    set found 0
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] in {setup hold recovery removal}} {
                set found 1
            }
        }
        $edges finish
    }
    return $found
}

# Worst path from each input and to each output, for setup and hold: its
# slack, its delay inside the block (from the input port to the end, or from
# the clock edge to the output port) and its credit of clock reconvergence
# pessimism, which the layout takes on the tree that the reference pin
# shares with the register.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set count 0
foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            puts $out "port $name clock [lrepeat 6 none]"
            incr count
            continue
        }
        set fields {}
        foreach bound {max min} {
            set end_option [expr {$direction eq "input" ? "-from" : "-to"}]
            set worst ""
            set open ""
            foreach path [find_timing_paths $end_option $port -path_delay $bound -group_path_count 20 \
                    -endpoint_path_count 20 -unique_paths_to_endpoint] {
                set slack [get_property $path slack]
                if {[$path is_path_delay] && ![checked_end [$path pin]]} {
                    if {$open eq "" || $slack < [lindex $open 0]} {
                        set open [list $slack [get_full_name [$path pin]]]
                    }
                    continue
                }
                # The model has no clock tree that a path could share with
                # the reference pin, so its worst path is the layout's worst
                # without that credit, which need not be the layout's worst
                # with it: the paths are ranked by slack less credit
                set credit 0.0
                if {$side eq "layout"} {
                    set credit [sta::time_sta_ui [$path check_crpr]]
                }
                if {$bound eq "min"} {
                    set credit [expr {-$credit}]
                }
                if {$worst eq "" || $slack - $credit < [lindex $worst 0] - [lindex $worst 2]} {
                    set points [get_property $path points]
                    set arrival [get_property [lindex $points end] arrival]
                    if {$direction eq "input"} {
                        set arrival [expr {$arrival - [get_property [lindex $points 0] arrival]}]
                    }
                    set worst [list $slack $arrival $credit]
                }
            }
            if {$worst eq ""} {
                lappend fields none none none
            } else {
                lappend fields {*}[lmap number $worst { format %.6f $number }]
            }
            if {$open ne ""} {
                puts $out [format "open %s %s %.6f %s" $name $bound {*}$open]
            }
        }
        puts $out "port $name $direction [join $fields]"
        incr count
    }
}
puts $out "done $count"
close $out
