# ----------------------------------------------------------------------------
# offsets.tcl - the capture registers' clock offset (grade stage 1)
# ----------------------------------------------------------------------------

# On every leaf net of clk that carries capture registers, a buffer of the
# leaf's size is put before their clock pins and a delay cell before that
# buffer (Sesia-VEC implementation specification, section 13.2).  The other
# registers of a shared leaf stay on it.
source [file join [file dirname [info script]] common.tcl]

set stage offsets
extract_and_constrain
report_corner_slacks ${stage}_start
set capture_pins [capture_clock_pins]
set other_pins [other_switched_clock_pins]
report_group_arrival ${stage}_start capture $capture_pins
report_group_arrival ${stage}_start "other switched" $other_pins

record_start_cells
global_route -start_incremental

# Leaf nets and their capture clock pins
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp $offset_pattern [plain_name $inst]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        continue
    }
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
if {[dict size $leaves] == 0} {
    error "$stage: no capture register found by $offset_pattern"
}

set count 0
set shared 0
dict for {name iterms} [lsort -stride 2 -index 0 -dictionary $leaves] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "CLOCK"} {
        error "$stage: $name, the clock net of [[[lindex $iterms 0] getInst] getName], is no clock net"
    }
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$loads > [llength $iterms]} {
        incr shared
    }

    # Centre of the capture registers' clock pins
    set xs [lmap term $iterms {lindex [$term getAvgXY] 1}]
    set ys [lmap term $iterms {lindex [$term getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]

    set pins [lmap term $iterms {exact_pin "[plain_name [$term getInst]]/CLK"}]
    set buffer [insert_buffer -buffer_cell $offset_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name g133_ofs_buf_$count -net_name g133_ofs_clk_$count]
    set buffer_inst [db_inst $buffer]
    set delay [insert_buffer -buffer_cell $offset_delay -load_pins [exact_pin "[plain_name $buffer_inst]/A"] \
        -location [list $x $y] -buffer_name g133_ofs_dly_$count -net_name g133_ofs_dly_$count]
    set delay_inst [db_inst $delay]
    foreach inst [list $buffer_inst $delay_inst] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setSigType CLOCK
            }
        }
    }
    incr count
}
puts "$stage: $count leaf nets, $shared shared with other registers, [llength $capture_pins] capture clock pins"

set cells [place_changed_cells $stage]
connect_supplies
route_changed $stage $cells
restore_fill $cells
finish_grade_stage $stage

extract_routed
report_corner_slacks $stage
report_group_arrival $stage capture [capture_clock_pins]
report_group_arrival $stage "other switched" [other_switched_clock_pins]
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} \
        -to [get_pins -hierarchical *capture_q*/D]
}
