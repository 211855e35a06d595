# ----------------------------------------------------------------------------
# load.tcl - libraries, design and constraints of a stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
    source $flow_dir/variants/$::env(VARIANT).tcl
}
if {[info exists ::env(RESPIN_SETTINGS)] && $::env(RESPIN_SETTINGS) ne ""} {
    source $::env(RESPIN_SETTINGS)
}
source $flow_dir/domains.tcl
source $flow_dir/reports.tcl
set_thread_count $threads

set results $::env(RESULTS)
file mkdir $results

# Libraries: the slow corner, and the fast one too where a stage sets
# corners to {slow fast} before it sources this file
if {![info exists corners]} {
    set corners {slow}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# Design: the netlist for the first stage, the last stage's database after
# it.  The variable has a name of its own, since make passes a NETLIST of its
# command line on to every stage.
if {[info exists ::env(NETLIST_IN)]} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_verilog $::env(NETLIST_IN)
    link_design $top
} else {
    read_db $::env(DB_IN)
}
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# Constraints and wires
if {[info exists ::env(SDC)]} {
    read_sdc $::env(SDC)
}
source $rc_script
set_dont_use $dont_use

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
