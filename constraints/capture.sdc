# ----------------------------------------------------------------------------
# capture.sdc - scan capture at 25 MHz on both clocks
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# Periods and port budgets (ns): every port gets half the capture period
set clk_period     40.0
set txclk_period   40.0
set sym_in_budget  20.0
set sym_out_budget 20.0
set bus_budget     20.0

source [file join $constraints_dir clocks.sdc]

# Test mode stays on for the capture cycle, which forces u_clock_gate on and holds the internal resets
# inactive.
set_case_analysis 1 [get_ports scan_mode]

# Scan enable is off, so every chained flop takes its functional input and the group clock gates follow
# their functional enables.
set_case_analysis 0 [get_ports scan_en]

# The canceller is powered and its chains leave through the clamps, so isolation is off.
set_case_analysis 0 [get_ports pc_iso_en]

source [file join $constraints_dir ports.sdc]
