# ----------------------------------------------------------------------------
# cts.tcl - clock trees, timing repair at both corners
# ----------------------------------------------------------------------------

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
set old_cells [cell_names]

# ============================================================================
# Blockages and port buffers
# ============================================================================

# The soft blockages over the macro channels and the hold columns only
# steer the global placer.  Left in, they push the cells of a channel out to
# the centre column as soon as the leaf buffers of the capture registers take
# room there, and they keep the hold cells out of their columns.
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "soft blockages removed: $removed"

# Every switching port meets a buffer, the port registers included, and
# constant ports (scan_en and scan_mode in the functional constraints) get
# theirs one by one
buffer_ports -inputs -outputs
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] eq "CLOCK" || [plain_name $bterm] in {clk txclk}} {
        continue
    }
    set others [lmap iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {[llength $others] > 0} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [plain_name $net]] \
            -buffer_name port_buffer -net_name port_net
        incr added
    }
}
puts "port buffers: $added ports buffered one by one"
assign_regions
detailed_placement

# Repair must not swap a clamp's inputs, which would take the switched signal
# off pin A, nor size or copy the clock gate
set_dont_touch [get_cells {u_iso* u_clock_gate.u_cell}]

# ============================================================================
# Clock trees
# ============================================================================

# Both trees start at their ports.  The tree of clk runs through the clock
# gate, which stays one cell (u_clock_gate), so that its branch is balanced
# against the band's registers.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers -no_gate_clones

assign_regions
detailed_placement
connect_supplies

estimate_parasitics -placement
report_clock_branches clock_tree
report_clock_cells clock_tree

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corner_slacks clock_tree

# ============================================================================
# Timing repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin
assign_regions
detailed_placement
connect_supplies
estimate_parasitics -placement
report_corner_slacks repair_setup

repair_hold
estimate_parasitics -placement
report_corner_slacks repair_hold

# ============================================================================
# Checks and reports
# ============================================================================

check_placement
check_regions
report_clock_branches repair
report_clock_cells repair
report_utilization clock_tree
check_supplies clock_tree $old_cells
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

save_stage cts
