# ----------------------------------------------------------------------------
# shift.sdc - 133 MHz grade: scan shift at 25 MHz on both clocks
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file dirname [info script]]]

# Periods and port budgets (ns): shift runs at 25 MHz in both grades, and
# every port gets half the shift period
set clk_period     40.0
set txclk_period   40.0
set sym_in_budget  20.0
set sym_out_budget 20.0
set bus_budget     20.0

source [file join $constraints_dir clocks.sdc]

# Scan enable and test mode are on for the whole shift.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# The canceller's chains leave through the clamps, so isolation is off while they shift.
set_case_analysis 0 [get_ports pc_iso_en]

source [file join $constraints_dir ports.sdc]
