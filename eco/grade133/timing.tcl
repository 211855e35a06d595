# ----------------------------------------------------------------------------
# timing.tcl - endpoints of one mode and corner on given parasitics
# ----------------------------------------------------------------------------

# One corner a session, so that no figure mixes corners.  Inputs: DEF, SPEF,
# SDC, MODE, CORNER (slow or fast), LIBS (optional), OUT (a TSV of the endpoints under
# MARGIN and the register groups' launch and capture slacks).
source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
set_thread_count $threads

# The sign-off reads the open flow platform's Liberty, whose cell tables
# differ from the kit's copy; LIBS names those files
set corner $::env(CORNER)
set libs [expr {[info exists ::env(LIBS)] && $::env(LIBS) ne "" ? $::env(LIBS) : [set ${corner}_libs]}]
foreach lib $libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated
set clock_tree_built 1
read_sdc $::env(SDC)

set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
set out [open $::env(OUT) w]
puts $out [join {check slack start end start_clock end_clock stages} \t]

# Each endpoint's worst path, with its stages as pin:master:arrival
proc stages {path} {
    set list {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        set master [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}]
        lappend list [format "%s:%s:%.3f" [get_full_name $pin] $master [get_property $point arrival]]
    }
    return [join $list " "]
}

foreach {check delay} {setup max hold min} {
    set count 0
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
            -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        puts $out [join [list $check [format %.4f [get_property $path slack]] [get_full_name $start] \
            [get_full_name [get_property $path endpoint]] \
            [expr {$launch eq "" ? "" : [get_name $launch]}] [expr {$capture eq "" ? "" : [get_name $capture]}] \
            [stages $path]] \t]
        incr count
    }
    puts "timing: $::env(MODE) $corner $check: $count endpoints under $margin ns"
}

# Register groups of the plan: the worst setup and hold slack of the paths
# that each register launches, captures at D and captures at its scan
# input, and its clock arrival
set groups {}
foreach pin [get_pins -hierarchical {*capture_q*/CLK *pass2_q*/CLK}] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set line [list group 0 $cell "" "" ""]
    set fields {}
    foreach {check delay} {setup max hold min} {
        foreach {label option p} [list launch -from CLK capture -to D scan -to SCD] {
            set paths [find_timing_paths -path_delay $delay $option $cell/$p]
            lappend fields [format "%s_%s=%s" $check $label \
                [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]]
        }
    }
    lappend fields [format "arrival=%.4f" [get_property $pin arrival_max_rise]]
    lappend line [join $fields " "]
    puts $out [join $line \t]
}
close $out
puts "timing: $::env(MODE) $corner written to $::env(OUT)"
