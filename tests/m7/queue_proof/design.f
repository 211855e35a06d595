// ----------------------------------------------------------------------------
// design.f - sources of the write queue proof
// ----------------------------------------------------------------------------

// Cut free: datapath, macros, registers, bypass, output and through bus
--blackboxed-module RM_IHPSG13_1P_1024x64_c2_bm_bist
--blackboxed-module sram_1024x64
--blackboxed-module coef_bank
--blackboxed-module tone_regs
--blackboxed-module operand_sel
--blackboxed-module mac_lane
--blackboxed-module row_accum
--blackboxed-module row_finish
--blackboxed-module out_buf
--blackboxed-module ctrl_regs
--blackboxed-module bypass
--blackboxed-module out_merge
--blackboxed-module through_bus
RM_IHPSG13_1P_1024x64_c2_bm_bist.v
RM_IHPSG13_1P_core_behavioral_bm_bist.v
sram_1024x64.sv
coef_bank.sv
tone_regs.sv
operand_sel.sv
mac_lane.sv
row_accum.sv
row_finish.sv
out_buf.sv
ctrl_regs.sv
bypass.sv
out_merge.sv
through_bus.sv

// Proved. The input port is kept, because the order of a write behind a
// tone admitted in slot cycle 10 rests on its hold.
cells.sv
reset_sync.sv
in_port.sv
power_ctrl.sv
clock_gate.sv
iso_clamp.sv
scan_out_gate.sv
path_ctrl.sv
canceller_feed.sv
slot_sched.sv
write_queue.sv
mbist.sv
coef_store.sv
canceller.sv
sesia_vec.sv
