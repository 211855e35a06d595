# ----------------------------------------------------------------------------
# change.tcl - isolation enable of ECO 1 on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ============================================================================
# Nets of the change
# ============================================================================

proc driver_of {net} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        error "net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# The port behind a chain of buffers
proc source_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
            return [[lindex $bterms 0] getName]
        }
        set inst [[driver_of $net] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The flop of pc_iso_q resets to 1, which the scan flop without a set pin
# holds inverted: its D is ~pc_iso_en and its Q is ~pc_iso_q.
set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_power_ctrl.pc_iso_q*}]
if {[llength $flops] != 1} {
    error "expected one flop of u_power_ctrl.pc_iso_q, found [llength $flops]"
}
set flop [$block findInst [lindex $flops 0]]
set iso_off_net [[$flop findITerm Q] getNet]
set pin_off_net [[$flop findITerm D] getNet]

set inverter [[driver_of $pin_off_net] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]] ||
        [source_port [[$inverter findITerm A] getNet]] ne "pc_iso_en"} {
    error "the D pin of [$flop getName] is not the inverse of pc_iso_en"
}

# Release 1.0 drives iso_n by an OR of ~pc_iso_q and scan_mode
set iso_net [$block findNet iso_n]
set old_gate [[driver_of $iso_net] getInst]
if {![string match sg13g2_or2_* [[$old_gate getMaster] getName]]} {
    error "iso_n is driven by [[$old_gate getMaster] getName], not by an OR gate"
}
set scan_net ""
foreach pin {A B} {
    set net [[$old_gate findITerm $pin] getNet]
    if {$net eq $iso_off_net} {
        continue
    }
    if {[source_port $net] ne "scan_mode"} {
        error "pin $pin of [$old_gate getName] is neither ~pc_iso_q nor scan_mode"
    }
    set scan_net $net
}
if {$scan_net eq ""} {
    error "[$old_gate getName] does not read scan_mode"
}
puts "change: [$old_gate getName] ([[$old_gate getMaster] getName]) drives iso_n from [$iso_off_net getName]\
    (~pc_iso_q) and [$scan_net getName] (scan_mode); [$pin_off_net getName] is ~pc_iso_en"

# ============================================================================
# Multiplexer in place of the OR gate
# ============================================================================

hold_start_cells
global_route -start_incremental

# iso_n = scan_mode ? ~pc_iso_en : ~pc_iso_q
lassign [$old_gate getLocation] x y
set region [$old_gate getRegion]
set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_2] eco1_iso_mux]
$old_gate setDoNotTouch 0
odb::dbInst_destroy $old_gate
[$mux findITerm A0] connect $iso_off_net
[$mux findITerm A1] connect $pin_off_net
[$mux findITerm S]  connect $scan_net
[$mux findITerm X]  connect $iso_net
$region addInst $mux
$mux setLocation $x $y

set cells [place_new_cells]
connect_supplies
route_touched change [touched_nets $cells]
restore_fill $cells

finish_stage change

extract_routed
report_corner_slacks change
report_checks -through [get_nets iso_n] -path_delay max -format full_clock_expanded -fields {slew cap fanout}
