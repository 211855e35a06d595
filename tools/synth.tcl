# ----------------------------------------------------------------------------
# synth.tcl - gatesyn script from RTL to the gate netlist
# ----------------------------------------------------------------------------

# Output folder and sources from the command line, paths from the project's root
set top   sesia_vec
set out   [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/synth"}]
set files [lrange $argv 1 end]
if {![llength $files]} {
    set sources [lsort [glob rtl/*.sv]]
    set files [concat [lsearch -all -inline $sources *_pkg.sv] [lsearch -all -inline -not $sources *_pkg.sv]]
}
file mkdir $out
set_thread_count 4

# Libraries: the slow corner of the cells first, since the first file sets the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram [expr {[info exists env(SRAM_MASTER)] ? $env(SRAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# The technology LEF gives the wires, so no wire-load model is used
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Cells never inferred: clock gates and latches come only from the RTL, scan flops from scan
# insertion and delay cells from hold repair. sg13g2_dfrbp_2 is barred as in layout, and the
# rest are keepers, three-state drivers, antenna diodes, decap and fill.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8
    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
}

# Registers pair by name with the RTL, hold their own polarity and stay when constant or equal
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
# The canceller is kept as a module, so that every cell of the switched domain
# is named under u_canceller and layout can assign domains by name.
read_rtl -top $top {*}$files
set_keep_hierarchy canceller
link_design $top

# Kit cells of the RTL: the isolation clamps, the scan output gates and the
# canceller's clock gate
set clamps     [get_cells -filter "ref_name == sg13g2_and2_1" *u_iso*]
set scan_gates [get_cells -filter "ref_name == sg13g2_and2_1" *u_scan_gate*]
set gates      [get_cells -filter "ref_name == sg13g2_slgcp_1" u_clock_gate*]
if {![llength $clamps] || [llength $scan_gates] != 24 || [llength $gates] != 1} {
    error "found [llength $clamps] isolation clamps, [llength $scan_gates] scan output gates and [llength $gates] clock gates"
}
set_dont_touch $clamps
set_dont_touch $scan_gates
set_dont_touch $gates

# The UPF names the clamps' enable, so its net keeps that name
set_dont_touch [get_nets iso_n]

# Constraints of the main mode
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages
write_netlist $out/$top.v

# Reports
report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
report_cell_usage             > $out/usage.txt

# Cell count, buffers and ties apart, and registers by domain and clock
set buffers 0
set ties    0
set macros  0
set cells   [get_cells *]
foreach cell $cells {
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
    }
}

proc flops {cells} {
    lmap cell $cells {
        if {[get_property $cell is_macro]} continue
        get_full_name $cell
    }
}
set registers [flops [all_registers -cells]]
set switched  [lsearch -all -inline -regexp $registers {^u_canceller[./]}]
set clk_registers   [llength [flops [all_registers -clock clk -cells]]]
set txclk_registers [llength [flops [all_registers -clock txclk -cells]]]

set report [open $out/cells.txt w]
puts $report [format "%-44s %8d" "cells" [llength $cells]]
puts $report [format "%-44s %8d" "cells without buffers and ties" [expr {[llength $cells] - $buffers - $ties}]]
puts $report [format "%-44s %8d" "buffers" $buffers]
puts $report [format "%-44s %8d" "ties" $ties]
puts $report [format "%-44s %8d" "macros" $macros]
puts $report [format "%-44s %8d" "registers (flip-flops)" [llength $registers]]
puts $report [format "%-44s %8d" "registers in u_canceller (gated clk)" [llength $switched]]
puts $report [format "%-44s %8d" "registers outside u_canceller" [expr {[llength $registers] - [llength $switched]}]]
puts $report [format "%-44s %8d" "registers on clk (both domains)" $clk_registers]
puts $report [format "%-44s %8d" "registers on txclk" $txclk_registers]
close $report
