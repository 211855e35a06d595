# ----------------------------------------------------------------------------
# ports.sdc - port drivers, loads and budgets by interface
# ----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside   [at_mean_arrival clk]
set txclk_outside [at_mean_arrival txclk]
set clk_half      [expr {0.5 * $clk_period}]
set txclk_half    [expr {0.5 * $txclk_period}]

# Symbol input
set_input_delay  {*}$clk_outside -max $sym_in_budget  [get_ports {sym_in_valid sym_in_type[*] sym_in_data[*]}]
set_input_delay  {*}$clk_outside -min 0.0             [get_ports {sym_in_valid sym_in_type[*] sym_in_data[*]}]
set_output_delay {*}$clk_outside -max $sym_in_budget  [get_ports sym_in_ready]
set_output_delay {*}$clk_outside -min 0.0             [get_ports sym_in_ready]

# Symbol output
set_output_delay {*}$clk_outside -max $sym_out_budget [get_ports {sym_out_valid sym_out_type[*] sym_out_data[*]}]
set_output_delay {*}$clk_outside -min 0.0             [get_ports {sym_out_valid sym_out_type[*] sym_out_data[*]}]
set_input_delay  {*}$clk_outside -max $sym_out_budget [get_ports sym_out_ready]
set_input_delay  {*}$clk_outside -min 0.0             [get_ports sym_out_ready]

# Through bus
set_input_delay  {*}$txclk_outside -max $bus_budget   [get_ports {tb_in_valid tb_in_data[*]}]
set_input_delay  {*}$txclk_outside -min 0.0           [get_ports {tb_in_valid tb_in_data[*]}]
set_output_delay {*}$txclk_outside -max $bus_budget   [get_ports {tb_out_valid tb_out_data[*]}]
set_output_delay {*}$txclk_outside -min 0.0           [get_ports {tb_out_valid tb_out_data[*]}]

# Power control
set_input_delay  {*}$clk_outside -max $clk_half       [get_ports {pc_iso_en pc_clk_en pc_rst_n}]
set_input_delay  {*}$clk_outside -min 0.0             [get_ports {pc_iso_en pc_clk_en pc_rst_n}]

# Scan: chains 0 to 21 on clk, 22 and 23 on txclk
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in    [get_ports $clk_scan_in]
set clk_scan_out   [get_ports $clk_scan_out]
set txclk_scan_in  [get_ports {scan_in[22] scan_in[23]}]
set txclk_scan_out [get_ports {scan_out[22] scan_out[23]}]
set_input_delay  {*}$clk_outside   -max $clk_half     $clk_scan_in
set_input_delay  {*}$clk_outside   -min 0.0           $clk_scan_in
set_output_delay {*}$clk_outside   -max $clk_half     $clk_scan_out
set_output_delay {*}$clk_outside   -min 0.0           $clk_scan_out
set_input_delay  {*}$txclk_outside -max $txclk_half   $txclk_scan_in
set_input_delay  {*}$txclk_outside -min 0.0           $txclk_scan_in
set_output_delay {*}$txclk_outside -max $txclk_half   $txclk_scan_out
set_output_delay {*}$txclk_outside -min 0.0           $txclk_scan_out

# Scan controls reach the registers of both clocks
set_input_delay  {*}$clk_outside   -max $clk_half     [get_ports {scan_en scan_mode}]
set_input_delay  {*}$clk_outside   -min 0.0           [get_ports {scan_en scan_mode}]
set_input_delay  {*}$txclk_outside -max $txclk_half   -add_delay [get_ports {scan_en scan_mode}]
set_input_delay  {*}$txclk_outside -min 0.0           -add_delay [get_ports {scan_en scan_mode}]

# Resets
set_input_delay  {*}$clk_outside   0.0                [get_ports rst_n]
set_input_delay  {*}$txclk_outside 0.0                [get_ports tx_rst_n]

# rst_n is asserted asynchronously and released through the two-flop synchronizer u_rst_sync.
# Its way to the synchronizer is bounded to one clk period instead of a recovery check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# Removal at the synchronizer is no hold check against the pin, since the release is resynchronized.
set_false_path -hold -from [get_ports rst_n]

# tx_rst_n is asserted asynchronously and released through u_tx_rst_sync, bounded to one txclk period.
set_max_delay -ignore_clock_latency $txclk_period -from [get_ports tx_rst_n]

# Removal at the txclk synchronizer is no hold check against the pin, for the same reason.
set_false_path -hold -from [get_ports tx_rst_n]
