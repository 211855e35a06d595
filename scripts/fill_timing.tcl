# ----------------------------------------------------------------------------
# fill_timing.tcl - parasitics and slack of a layout with metal fill
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
if {[info exists ::env(TIMING_SETTINGS)] && $::env(TIMING_SETTINGS) ne ""} {
    source $::env(TIMING_SETTINGS)
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

set step $::env(STEP)
if {$step ni {drop extract time}} {
    error "STEP is drop, extract or time, not $step"
}

# A database of the router, or a DEF read against the platform's LEFs
proc read_layout {path} {
    if {[file extension $path] eq ".def"} {
        read_lef $::tech_lef
        read_lef $::cell_lef
        read_lef $::sram_lef
        read_def $path
    } else {
        read_db $path
    }
}

proc write_layout {path} {
    if {[file extension $path] eq ".def"} {
        write_def $path
    } else {
        write_db $path
    }
}

# ============================================================================
# Layout without its fill
# ============================================================================

if {$step eq "drop"} {
    read_layout $::env(LAYOUT)
    set block [ord::get_db_block]
    set dropped 0
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
        incr dropped
    }
    puts "fill dropped: $dropped shapes"
    write_layout $::env(OUT)
}

# ============================================================================
# Extraction with the fill left out or grounded
# ============================================================================

# The fill's own objects are extracted as floating metal, or not at all by
# some extractors, so the grounded case turns every fill shape into a wire of
# the ground net.  Grounded fill bounds the capacitance of floating fill from
# above.
if {$step eq "extract"} {
    set fill $::env(FILL)
    if {$fill ni {without grounded}} {
        error "FILL is without or grounded, not $fill"
    }
    read_layout $::env(LAYOUT)
    set block [ord::get_db_block]

    set shapes {}
    set counts [dict create]
    foreach object [$block getFills] {
        set layer [$object getTechLayer]
        set rect [$object getRect]
        lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        dict incr counts [$layer getName]
        odb::dbFill_destroy $object
    }
    dict for {layer count} $counts {
        puts "fill layer $layer $count"
    }
    puts "fill shapes [llength $shapes]"

    if {$fill eq "grounded"} {
        set ground [$block findNet $ground_net]
        if {$ground eq "NULL"} {
            error "no net $ground_net in the layout"
        }
        set wire [odb::dbSWire_create $ground ROUTED]
        foreach shape $shapes {
            odb::dbSBox_create $wire {*}$shape FILLWIRE
        }
        puts "fill grounded [llength $shapes]"
    }

    # Rules and cut resistances as for the hand-off parasitics
    foreach {layer ohms} $cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    write_db $::env(DB)
}

# ============================================================================
# Slack of one mode and corner
# ============================================================================

# The sign-off reads the open flow platform's Liberty (LIBERTY=platform),
# whose cell tables differ from the kit's, which the layout stages read.
set platform_libs [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
    typ  [list sg13g2_stdcell_typ_1p20V_25C   ${sram_master}_typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]

# A driver without parasitics is allowed only where nothing loads its net,
# as at the outputs of unused spare cells
proc loaded {name} {
    set block [ord::get_db_block]
    set cut [string last / $name]
    if {$cut < 0} {
        set bterm [$block findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            return 1
        }
        set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

if {$step eq "time"} {
    set corner $::env(CORNER)
    if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) eq "platform"} {
        set libs [lmap name [dict get $platform_libs $corner] {file join $platform lib $name.lib}]
    } else {
        set libs [set ${corner}_libs]
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::env(DB)

    # The bounded case takes the unfilled parasitics for early paths and the
    # grounded ones for late paths, so that fill which loads one clock branch
    # and not another is covered too
    if {[info exists ::env(SPEF_MIN)]} {
        read_spef -min $::env(SPEF_MIN)
        read_spef -max $::env(SPEF)
    } else {
        read_spef $::env(SPEF)
    }

    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    # Annotation
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unloaded 0
    set unannotated {}
    set partial ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set partial $count
        } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $partial eq ""} {
            if {[loaded $pin]} {
                lappend unannotated $pin
            } else {
                incr unloaded
            }
        }
    }

    # Worst paths
    set rpt $::env(OUT).rpt
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $rpt
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $rpt

    set out [open $::env(OUT) w]
    puts $out "libraries [join $libs ,]"
    puts $out "unannotated_loaded [llength $unannotated]"
    puts $out "unannotated_unloaded $unloaded"
    puts $out "partially_unannotated $partial"
    foreach pin [lrange $unannotated 0 19] {
        puts $out "unannotated_pin $pin"
    }
    foreach {check delay} {setup max hold min} {
        puts $out [format "%s_wns %.4f" $check [sta::worst_slack -$delay]]
        puts $out [format "%s_tns %.4f" $check [sta::total_negative_slack -$delay]]
        set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            puts $out [format "%s_endpoint %s" $check [get_full_name [get_property $path endpoint]]]
        }
    }
    close $out
    puts "timing written to $::env(OUT)"
}
