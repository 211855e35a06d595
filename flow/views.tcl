# ----------------------------------------------------------------------------
# views.tcl - abstract, parasitics and timing models of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]
if {[info exists ::env(RESPIN_SETTINGS)] && $::env(RESPIN_SETTINGS) ne ""} {
    source $::env(RESPIN_SETTINGS)
}
set_thread_count 4

set view    $::env(VIEW)
set results $::env(RESULTS)
if {$view ni {abstract parasitics arrivals model netlist}} {
    error "VIEW is abstract, parasitics, arrivals, model or netlist, not $view"
}

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the block uses is blocked over the whole die, so the chip
# routes nothing across it and reaches the pins from outside the edge.
if {$view eq "abstract"} {
    read_db $::env(DB_IN)
    write_abstract_lef -bloat_occupied_layers $results/$top.lef
}

# ============================================================================
# Parasitics
# ============================================================================

# A corner's SPEF is the nominal one with its units scaled.  The block is
# flat and its instance names hold slashes, so the corner files name the bar
# as divider, and OpenSTA reads them after set_path_divider |.
proc write_corner_spef {nominal target factor} {
    set in  [open $nominal]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT (\S+) (\S+)$} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $factor}] $unit"
        } elseif {[string match {\*DIVIDER *} $line]} {
            set line "*DIVIDER |"
        }
        puts $out $line
        if {[string match {\*NAME_MAP*} $line]} {
            break
        }
    }
    fcopy $in $out
    close $in
    close $out
}

# The extraction rules hold one nominal model, the same file as the kit's
# own OpenRCX rules, and the via resistances come from the technology LEF.
# The corners take the nominal extraction with its capacitance scaled by
# these factors and its resistance as extracted, as the sign-off's
# extraction does.
set rc_factors {slow 1.12 typ 1.0 fast 0.88}

if {$view eq "parasitics"} {
    read_db $::env(DB_IN)
    foreach {layer ohms} $cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set nominal $::env(WORK)/${top}_nominal.spef
    write_spef $nominal
    dict for {corner factor} $rc_factors {
        write_corner_spef $nominal $results/${top}_$corner.spef $factor
    }
}

# ============================================================================
# Mean clock arrivals
# ============================================================================

# The port budgets count from the mean clock arrival at the registers.  The
# stand-alone constraints of the views carry it as numbers, taken here for
# one corner and mode with that corner's parasitics.
if {$view eq "arrivals"} {
    set corner $::env(CORNER)
    set mode   $::env(MODE)
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_db $::env(DB_IN)
    read_spef $results/${top}_$corner.spef

    set clock_tree_built 1
    read_sdc $::env(SDC)
    set out [open $::env(WORK)/arrivals_${corner}_$mode.txt w]
    foreach clock {clk txclk} {
        puts $out [format "%s %s %s %.4f" $corner $mode $clock [mean_clock_arrival $clock]]
    }
    close $out
}

# ============================================================================
# Netlists
# ============================================================================

# Without fill, once with the supply ports and every cell's supply pins for
# the power intent, and once without
if {$view eq "netlist"} {
    read_db $::env(DB_IN)
    write_verilog -remove_cells $fill_cells $results/$top.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/${top}_supplies.v
}

# ============================================================================
# Timing models
# ============================================================================

# Each model has a session of its own with one corner loaded, and an SDC
# without set_driving_cell.  With both corners loaded the fast model can take
# the slow corner's clock-to-output, which hides hold misses at the chip, and
# a driver on the clock port adds its delay to every arc.
# Add a number to every value of the setup arcs of some pins against a
# clock, in place: arguments are pin, clock and number in turn
proc add_to_setup_arcs {path changes} {
    set in [open $path]
    set lines [split [read $in] "\n"]
    close $in
    set pin ""
    set related ""
    set inside 0
    set changed 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> name]} {
            set pin $name
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {timing_type : (\S+);} $line -> kind]} {
            set inside [expr {$kind eq "setup_rising"}]
        }
        set shift ""
        foreach {port clock number} $changes {
            if {$inside && $pin eq $port && $related eq $clock} {
                set shift $number
            }
        }
        if {$shift ne "" && [regexp {^(\s*(?:values\()?)"([-0-9.,eE+]+)"(.*)$} $line -> head numbers tail]} {
            set values [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}]
            set line "$head\"[join $values ,]\"$tail"
            incr changed
        }
        lappend out $line
    }
    set handle [open $path w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    return $changed
}

if {$view eq "model"} {
    set corner $::env(CORNER)
    set mode   $::env(MODE)
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_db $::env(DB_IN)
    read_spef $results/${top}_$corner.spef

    set clock_tree_built 1
    read_sdc $::env(SDC)
    report_parasitic_annotation

    # The constraints bound rst_n and tx_rst_n by a delay from the pin without
    # clock latency, since the synchronizers retime their release.  The model
    # writes that as a setup arc net of the capture clock's early arrival at
    # the synchronizer, so that arrival goes back into the arc.
    set reset_arrivals {}
    foreach {port clock sync} {rst_n clk u_rst_sync tx_rst_n txclk u_tx_rst_sync} {
        set arrival ""
        foreach pin [all_registers -clock_pins] {
            if {![regexp "^$sync\[./\]" [get_full_name $pin]]} {
                continue
            }
            with_output_to_variable text [list report_arrival -digits 5 $pin]
            if {[regexp {\(\S+ \^\) r (-?[0-9.]+):} $text -> early]} {
                puts "  [get_full_name $pin] early $early"
                set arrival [expr {$arrival eq "" ? $early : max($arrival, $early)}]
            }
        }
        if {$arrival eq ""} {
            error "no clock arrival at the first stage of $sync"
        }
        lappend reset_arrivals $port $clock $arrival
        puts [format "reset arc of %s: capture arrival %.4f ns added back" $port $arrival]
    }

    set model $results/${top}_${corner}_$mode.lib
    write_timing_model -library_name ${top}_${corner}_$mode -cell_name $top $model
    # In shift and capture the resets reach no register, so the model has no
    # such arcs
    set changed [add_to_setup_arcs $model $reset_arrivals]
    puts "reset arcs: $changed lines of values changed"
    if {$mode ni {shift capture} && $changed == 0} {
        error "no setup arc of the reset pins found in $model"
    }
}
