// ----------------------------------------------------------------------------
// enable_duty.sv - load, gate and access counts of the seven-macro store
// ----------------------------------------------------------------------------
module enable_duty;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 7;
  localparam int GROUPS = 27;
  localparam int GATED = 10;

  real   from_ns = 0.0;
  real   to_ns   = 1.0e12;
  int    cycles  = 0;
  real   loads [GROUPS];
  int    any_loads [GROUPS];
  string names [GROUPS];

  // Pin states of each macro at its clock edge: {A_MEN, A_WEN, A_REN}
  int    states [BANKS][8];
  int    data_toggles [BANKS][64];
  int    mask_toggles [BANKS][64];
  int    term_toggles [16];
  int    slot_toggles [4];
  int    fire_toggles;

  // Loads of each gate's register group, from the group's own load condition
  int    low_loads [BANKS];
  int    high_loads [BANKS];
  int    shift_loads;
  int    beat_loads [4];
  int    pass1_loads;
  int    pass2_loads;
  int    line_loads [8];
  int    row_loads [16];

  initial begin
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
    names = '{"u_canceller/u_store.g_bank[*].u_bank.capture_low_q",
              "u_canceller/u_store.g_bank[*].u_bank.capture_high_q",
              "u_canceller/u_store.g_bank[*].u_bank.pass2_low_q",
              "u_canceller/u_store.g_bank[*].u_bank.pass2_high_q",
              "u_canceller/u_out.g_tag[*].g_row[*].row_q",
              "u_canceller/u_tones.g_beat[*].beat_q",
              "u_canceller/u_tones.z_pass1",
              "u_canceller/u_tones.z_pass2",
              "u_canceller/u_tones.x1_read",
              "u_canceller/u_tones.g_line[*].line_q",
              "u_bypass.data_q",
              "u_in_port.head_data_q",
              "u_canceller_feed.data_q",
              "u_ctrl_regs.counter_q",
              "u_in_port.skid_data_q",
              "u_canceller/u_out.out_data",
              "u_out_merge.port_data_q",
              "u_out_merge.skid_data_q",
              "u_canceller/u_tones.term_on_pass2",
              "u_canceller/u_tones.term_on_pass1",
              "u_canceller/u_out.row_ready",
              "u_bypass.tag_q",
              "u_canceller/u_tones.mask_in",
              "u_canceller_feed.tone_q",
              "u_canceller_feed.mask_q",
              "u_bypass.type_q",
              "u_canceller/u_store.u_queue.write_fire"};
    foreach (loads[g]) begin
      loads[g] = 0.0;
      any_loads[g] = 0;
    end
    foreach (states[m, s]) states[m][s] = 0;
    foreach (data_toggles[m, b]) begin
      data_toggles[m][b] = 0;
      mask_toggles[m][b] = 0;
    end
    foreach (term_toggles[b]) term_toggles[b] = 0;
    foreach (slot_toggles[b]) slot_toggles[b] = 0;
    fire_toggles = 0;
    foreach (low_loads[m]) begin
      low_loads[m] = 0;
      high_loads[m] = 0;
    end
    foreach (beat_loads[b]) beat_loads[b] = 0;
    foreach (line_loads[l]) line_loads[l] = 0;
    foreach (row_loads[r]) row_loads[r] = 0;
    shift_loads = 0;
    pass1_loads = 0;
    pass2_loads = 0;
  end

  // Macro pins and word loads of the banks, low and high half
  logic [BANKS-1:0] low_read;
  logic [BANKS-1:0] high_read;
  logic [BANKS-1:0] pin_men;
  logic [BANKS-1:0] pin_wen;
  logic [BANKS-1:0] pin_ren;
  logic [63:0]      pin_data [BANKS];
  logic [63:0]      pin_mask [BANKS];

  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    assign low_read[m]  = sesia_vec_tb.dut.u_canceller.u_store.g_bank[m].u_bank.low_read_q;
    assign high_read[m] = sesia_vec_tb.dut.u_canceller.u_store.g_bank[m].u_bank.high_read_q;
    assign pin_men[m]   = sesia_vec_tb.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.mem_enable;
    assign pin_wen[m]   = sesia_vec_tb.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.write_enable;
    assign pin_ren[m]   = sesia_vec_tb.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.read_enable;
    assign pin_data[m]  = sesia_vec_tb.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.write_data;
    assign pin_mask[m]  = sesia_vec_tb.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.write_mask;
  end

  // Row writes of the output buffer, one bit per tag and row
  logic [15:0] row_load;

  for (genvar tag = 0; tag < 2; tag++) begin : g_tag
    for (genvar row = 0; row < 8; row++) begin : g_row
      assign row_load[8*tag+row] = |sesia_vec_tb.dut.u_canceller.u_out.g_tag[tag].g_row[row].port_write;
    end
  end

  // Load fraction of each group in this cycle
  // A group with slices counts the share of its bits that load.
  function automatic void count(int group, real share);
    loads[group] += share;
    if (share > 0.0) any_loads[group]++;
  endfunction

  function automatic real bit_of(logic value);
    return value ? 1.0 : 0.0;
  endfunction

  logic [63:0] last_data [BANKS];
  logic [63:0] last_mask [BANKS];
  logic [15:0] last_term;
  logic [3:0]  last_slot;
  logic        last_fire;

  always @(posedge sesia_vec_tb.dut.clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      real share;
      cycles++;

      // Gated groups, by their gates' enables
      count(0, $countones(low_read) / real'(BANKS));
      count(1, $countones(high_read) / real'(BANKS));
      count(2, bit_of(sesia_vec_tb.dut.u_canceller.u_store.shift));
      count(3, bit_of(sesia_vec_tb.dut.u_canceller.u_store.shift));
      count(4, $countones(row_load) / 16.0);
      share = 0.0;
      for (int beat = 0; beat < 4; beat++) begin
        share += bit_of(sesia_vec_tb.dut.u_canceller.u_tones.beat_load[beat]);
      end
      count(5, share / 4.0);
      count(6, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.start_pass1));
      count(7, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.end_pass1));
      count(8, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.end_pass1));
      count(9, $countones(sesia_vec_tb.dut.u_canceller.u_tones.line_load) / 8.0);
      for (int m = 0; m < BANKS; m++) begin
        low_loads[m]  += low_read[m];
        high_loads[m] += high_read[m];
      end
      for (int b = 0; b < 4; b++) beat_loads[b] += sesia_vec_tb.dut.u_canceller.u_tones.beat_load[b];
      for (int l = 0; l < 8; l++) line_loads[l] += sesia_vec_tb.dut.u_canceller.u_tones.line_load[l];
      for (int r = 0; r < 16; r++) row_loads[r] += row_load[r];
      shift_loads += sesia_vec_tb.dut.u_canceller.u_store.shift;
      pass1_loads += sesia_vec_tb.dut.u_canceller.u_tones.start_pass1;
      pass2_loads += sesia_vec_tb.dut.u_canceller.u_tones.end_pass1;

      // Bypass entries, one of four
      count(10, bit_of(sesia_vec_tb.dut.u_bypass.capture && !sesia_vec_tb.dut.u_bypass.full) / 4.0);

      // Input port, feed and status counters
      count(11, bit_of(sesia_vec_tb.dut.u_in_port.head_free));
      count(12, bit_of(sesia_vec_tb.dut.u_canceller_feed.capture && sesia_vec_tb.dut.u_canceller_feed.free));
      share = 0.0;
      for (int i = 0; i < 5; i++) begin
        share += bit_of(sesia_vec_tb.dut.u_ctrl_regs.count_clear_q ||
                        (sesia_vec_tb.dut.u_ctrl_regs.count_event_q[i] &&
                         sesia_vec_tb.dut.u_ctrl_regs.counter_q[i] != 16'hFFFF));
      end
      count(13, share / 5.0);
      count(14, bit_of(!sesia_vec_tb.dut.u_in_port.skid_valid_q));

      // Output side
      count(15, bit_of(sesia_vec_tb.dut.u_canceller.u_out.load));
      count(16, bit_of(sesia_vec_tb.dut.u_out_merge.port_free &&
                       (sesia_vec_tb.dut.u_out_merge.skid_valid_q || sesia_vec_tb.dut.u_out_merge.push)));
      count(17, bit_of(!sesia_vec_tb.dut.u_out_merge.skid_valid_q));
      count(18, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.slot_end));
      count(19, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.slot_start));
      count(20, bit_of(sesia_vec_tb.dut.u_canceller.u_out.row_write[0] ||
                       sesia_vec_tb.dut.u_canceller.u_out.row_write[1] ||
                       sesia_vec_tb.dut.u_canceller.u_out.tone_done));
      count(21, bit_of(sesia_vec_tb.dut.u_bypass.capture && !sesia_vec_tb.dut.u_bypass.full) / 4.0);
      count(22, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.beat_load[0]));
      count(23, bit_of(sesia_vec_tb.dut.u_canceller_feed.capture && sesia_vec_tb.dut.u_canceller_feed.free));
      count(24, bit_of(sesia_vec_tb.dut.u_canceller_feed.capture && sesia_vec_tb.dut.u_canceller_feed.free));
      count(25, bit_of(sesia_vec_tb.dut.u_bypass.capture && !sesia_vec_tb.dut.u_bypass.full) / 4.0);
      count(26, bit_of(sesia_vec_tb.dut.u_canceller.u_store.u_queue.write_fire));

      // Macro pin states and write-pin toggles
      for (int m = 0; m < BANKS; m++) begin
        states[m][{pin_men[m], pin_wen[m], pin_ren[m]}]++;
        for (int b = 0; b < 64; b++) begin
          if (pin_data[m][b] != last_data[m][b]) data_toggles[m][b]++;
          if (pin_mask[m][b] != last_mask[m][b]) mask_toggles[m][b]++;
        end
      end

      // Shared write strobe, term and slot ahead of each bank's hold
      for (int b = 0; b < 16; b++) begin
        if (sesia_vec_tb.dut.u_canceller.u_store.head_data[b] != last_term[b]) term_toggles[b]++;
      end
      for (int b = 0; b < 4; b++) begin
        if (sesia_vec_tb.dut.u_canceller.u_store.write_slot[b] != last_slot[b]) slot_toggles[b]++;
      end
      if (sesia_vec_tb.dut.u_canceller.u_store.write_fire != last_fire) fire_toggles++;
    end
    last_data = pin_data;
    last_mask = pin_mask;
    last_term = sesia_vec_tb.dut.u_canceller.u_store.head_data;
    last_slot = sesia_vec_tb.dut.u_canceller.u_store.write_slot;
    last_fire = sesia_vec_tb.dut.u_canceller.u_store.write_fire;
  end

  function automatic int most(int toggles [64]);
    int result = 0;
    foreach (toggles[b]) if (toggles[b] > result) result = toggles[b];
    return result;
  endfunction

  function automatic int sum(int toggles [64]);
    int result = 0;
    foreach (toggles[b]) result += toggles[b];
    return result;
  endfunction

  final begin
    string line;
    $display("DUTY window %0.2f to %0.2f ns, %0d cycles", from_ns, to_ns, cycles);
    foreach (names[g]) begin
      string kind;
      kind = g < GATED ? "gated" : "enable";
      $display("DUTY group\t%s\t%0.6f\t%0.6f\t%s", names[g], loads[g] / cycles, real'(any_loads[g]) / cycles, kind);
    end

    // Group loads by gate, named as the gates
    foreach (low_loads[m]) begin
      $display("DUTY load\tsesia_vec_tb.dut.u_canceller.u_store.g_bank[%0d].u_bank.u_capture_low_gate\t%0d", m,
               low_loads[m]);
      $display("DUTY load\tsesia_vec_tb.dut.u_canceller.u_store.g_bank[%0d].u_bank.u_capture_high_gate\t%0d", m,
               high_loads[m]);
      $display("DUTY load\tsesia_vec_tb.dut.u_canceller.u_store.g_bank[%0d].u_bank.u_pass2_low_gate\t%0d", m,
               shift_loads);
      $display("DUTY load\tsesia_vec_tb.dut.u_canceller.u_store.g_bank[%0d].u_bank.u_pass2_high_gate\t%0d", m,
               shift_loads);
    end
    foreach (beat_loads[b]) begin
      $display("DUTY load\tsesia_vec_tb.dut.u_canceller.u_tones.g_beat[%0d].u_gate\t%0d", b, beat_loads[b]);
    end
    foreach (line_loads[l]) begin
      $display("DUTY load\tsesia_vec_tb.dut.u_canceller.u_tones.g_line[%0d].u_gate\t%0d", l, line_loads[l]);
    end
    foreach (row_loads[r]) begin
      $display("DUTY load\tsesia_vec_tb.dut.u_canceller.u_out.g_tag[%0d].g_row[%0d].u_gate\t%0d", r / 8, r % 8,
               row_loads[r]);
    end
    $display("DUTY load\tsesia_vec_tb.dut.u_canceller.u_tones.u_pass1_gate\t%0d", pass1_loads);
    $display("DUTY load\tsesia_vec_tb.dut.u_canceller.u_tones.u_pass2_gate\t%0d", pass2_loads);

    // Reads, writes, both, then WEN, REN and both without MEN, then MEN alone
    foreach (states[m]) begin
      $display("DUTY bank\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", m, states[m][3'b101], states[m][3'b110],
               states[m][3'b111], states[m][3'b010], states[m][3'b001], states[m][3'b011], states[m][3'b100]);
    end

    // Per-bit toggles of A_DIN and A_BM: most of any bit, sum of all
    foreach (data_toggles[m]) begin
      $display("DUTY pins\t%0d\t%0d\t%0d\t%0d\t%0d", m, most(data_toggles[m]), sum(data_toggles[m]),
               most(mask_toggles[m]), sum(mask_toggles[m]));
    end
    line = "";
    foreach (term_toggles[b]) line = {line, $sformatf("\t%0d", term_toggles[b])};
    $display("DUTY shared term%s", line);
    line = "";
    foreach (slot_toggles[b]) line = {line, $sformatf("\t%0d", slot_toggles[b])};
    $display("DUTY shared slot%s", line);
    $display("DUTY shared fire\t%0d", fire_toggles);
  end

endmodule

// Enable and output pulses of one clock gate
// The enable is read at the gate's clock edge, before the flops behind that
// edge update, so it is the value that the latch holds for the pulse.
module gate_duty (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  real   from_ns = 0.0;
  real   to_ns   = 1.0e12;
  int    enabled = 0;
  int    pulses  = 0;
  string path;

  initial begin
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
  end

  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns && (enable || test_enable)) enabled++;
  end

  always @(posedge gated_clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) pulses++;
  end

  final begin
    path = $sformatf("%m");
    $display("DUTY gate\t%s\t%0d\t%0d", path.substr(0, path.len() - 13), enabled, pulses);
  end

endmodule

bind sesia_vec_tb enable_duty u_enable_duty ();
bind clock_gate gate_duty u_gate_duty (.*);
