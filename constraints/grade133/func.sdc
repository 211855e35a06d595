# ----------------------------------------------------------------------------
# func.sdc - 133 MHz grade: function with both domains powered
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file dirname [info script]]]

# Periods and port budgets (ns): clk at 7.5 ns, every other figure as in the
# 117.5 MHz grade
set clk_period     7.5
set txclk_period   6.6667
set sym_in_budget  3.4
set sym_out_budget 4.25
set bus_budget     3.0

source [file join $constraints_dir clocks.sdc]

# Scan shift and test mode are off in function.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join $constraints_dir ports.sdc]
