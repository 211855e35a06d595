# ----------------------------------------------------------------------------
# func_off.sdc - 133 MHz grade: function with the canceller isolated and stopped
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

# The power sequencer holds isolation on while the canceller is off.
set_case_analysis 1 [get_ports pc_iso_en]

# It also holds the canceller's clock enable low.
set_case_analysis 0 [get_ports pc_clk_en]

# Both controls are registered in the band, so the constants are put on the leaf pins behind the
# registers as well: the clock gate's enable, which stops the gated clock.
set_case_analysis 0 [get_pins u_clock_gate.u_cell/GATE]

# The enable pin of every isolation clamp, which holds each canceller output at 0.
set_case_analysis 0 [get_pins *u_iso*u_and/B]

source [file join $constraints_dir ports.sdc]
