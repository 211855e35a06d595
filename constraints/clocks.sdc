# ----------------------------------------------------------------------------
# clocks.sdc - clocks, uncertainty and derates of every mode
# ----------------------------------------------------------------------------

# Clocks
create_clock -name clk   -period $clk_period   [get_ports clk]
create_clock -name txclk -period $txclk_period [get_ports txclk]

# clk and txclk are asynchronous, but no path runs between them, so no clock group is set.
# A path that crossed would then be timed and show as a violation.

# Sourced again after the clock tree is built, the clocks must stay propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup [expr {0.03 * $clk_period}]   [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $txclk_period}] [get_clocks txclk]
set_clock_uncertainty -hold  0.05                          [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
