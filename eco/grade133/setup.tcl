# ----------------------------------------------------------------------------
# setup.tcl - setup repair of the 133 MHz grade in one mode
# ----------------------------------------------------------------------------

# Sizing, buffering, gate cloning and swaps of like pins, with the grade's
# constraints of MODE at both corners (Sesia-VEC implementation
# specification, section 13.3).  No logic is remapped, no register copied,
# no start cell moved and no clock net changed.
source [file join [file dirname [info script]] common.tcl]

set mode  $::env(MODE)
set stage setup_$mode

extract_and_constrain
report_corner_slacks ${stage}_start

record_start_cells
protect_cells
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $g133_setup_margin -skip_buffering -skip_cell_moves \
    -skip_remap -skip_buffer_removal -copy_registers off
release_protection

set cells [place_changed_cells $stage]
connect_supplies
route_changed $stage $cells
restore_fill $cells
finish_grade_stage $stage

extract_routed
report_corner_slacks $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
