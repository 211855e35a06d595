# ----------------------------------------------------------------------------
# views.tcl - abstract, parasitics and timing models of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count 4

set view    $::env(VIEW)
set results $::env(RESULTS)
if {$view ni {abstract parasitics model}} {
    error "VIEW is abstract, parasitics or model, not $view"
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
        if {[regexp {^\*([RC])_UNIT (\S+) (\S+)$} $line -> kind value unit]} {
            set line "*${kind}_UNIT [expr {$value * $factor}] $unit"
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

# The rules of the flow platform hold one nominal model.  The kit's own max
# and min rule sets lie 11 to 12% from their nominal set on this layout, but
# that nominal set gives 2.6 times the platform's capacitance, so the
# platform's extraction is scaled instead, by these factors on resistance
# and capacitance.
set rc_factors {slow 1.12 fast 0.88}

if {$view eq "parasitics"} {
    read_db $::env(DB_IN)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set nominal $::env(WORK)/${top}_nominal.spef
    write_spef $nominal
    dict for {corner factor} $rc_factors {
        write_corner_spef $nominal $results/${top}_$corner.spef $factor
    }
}

# ============================================================================
# Timing models
# ============================================================================

# Each model has a session of its own with one corner loaded, and an SDC
# without set_driving_cell.  With both corners loaded the fast model can take
# the slow corner's clock-to-output, which hides hold misses at the chip, and
# a driver on the clock port adds its delay to every arc.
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

    write_timing_model -library_name ${top}_${corner}_$mode -cell_name $top $results/${top}_${corner}_$mode.lib
}
