// ----------------------------------------------------------------------------
// enable_duty.sv - register load and macro access counts
// ----------------------------------------------------------------------------
module enable_duty;

  localparam int BANKS = 14;
  localparam int GROUPS = 25;

  real  from_ns = 0.0;
  real  to_ns   = 1.0e12;
  int   cycles  = 0;
  real  loads [GROUPS];
  int   any_loads [GROUPS];
  string names [GROUPS];
  int   reads  [BANKS];
  int   writes [BANKS];
  int   both   [BANKS];
  int   data_changes;
  int   mask_changes;
  logic [15:0] last_data;
  logic [3:0]  last_slot;

  initial begin
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
    names = '{"u_canceller/u_store.g_bank[*].u_bank.capture_q",
              "u_canceller/u_store.g_bank[*].u_bank.pass2_q",
              "u_canceller/u_out.rows",
              "u_bypass.data_q",
              "u_canceller/u_tones.x1_read",
              "u_canceller/u_tones.z_pass2",
              "u_canceller/u_tones.z_pass1",
              "u_canceller/u_tones.x1_write",
              "u_canceller/u_tones.z_in",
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
    foreach (reads[m]) begin
      reads[m] = 0;
      writes[m] = 0;
      both[m] = 0;
    end
    data_changes = 0;
    mask_changes = 0;
  end

  // Word loads of the banks
  logic [BANKS-1:0] bank_read;

  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    assign bank_read[m] = sesia_vec_tb.dut.u_canceller.u_store.g_bank[m].u_bank.read_q;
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

  always @(posedge sesia_vec_tb.dut.clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      real share;
      cycles++;

      // Coefficient words
      share = 0.0;
      for (int m = 0; m < BANKS; m++) begin
        share += bit_of(bank_read[m]);
      end
      count(0, share / BANKS);
      count(1, bit_of(sesia_vec_tb.dut.u_canceller.u_store.shift));

      // Output rows, one 32-bit row of sixteen per written port
      count(2, (bit_of(sesia_vec_tb.dut.u_canceller.u_out.row_write[0]) +
                bit_of(sesia_vec_tb.dut.u_canceller.u_out.row_write[1])) / 16.0);

      // Bypass entries, one of four
      count(3, bit_of(sesia_vec_tb.dut.u_bypass.capture && !sesia_vec_tb.dut.u_bypass.full) / 4.0);

      // Tone registers
      count(4, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.end_pass1));
      count(5, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.end_pass1));
      count(6, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.start_pass1));
      share = 0.0;
      for (int port = 0; port < 2; port++) begin
        share += bit_of(sesia_vec_tb.dut.u_canceller.u_tones.row_valid[port] &&
                        !sesia_vec_tb.dut.u_canceller.u_tones.row_index[4*port+3]);
      end
      count(7, share / 8.0);
      share = 0.0;
      for (int beat = 0; beat < 4; beat++) begin
        share += bit_of(sesia_vec_tb.dut.u_canceller.u_tones.beat_load[beat]);
      end
      count(8, share / 4.0);

      // Input port, feed and status counters
      count(9, bit_of(sesia_vec_tb.dut.u_in_port.head_free));
      count(10, bit_of(sesia_vec_tb.dut.u_canceller_feed.capture && sesia_vec_tb.dut.u_canceller_feed.free));
      share = 0.0;
      for (int i = 0; i < 5; i++) begin
        share += bit_of(sesia_vec_tb.dut.u_ctrl_regs.count_clear_q ||
                        (sesia_vec_tb.dut.u_ctrl_regs.count_event_q[i] &&
                         sesia_vec_tb.dut.u_ctrl_regs.counter_q[i] != 16'hFFFF));
      end
      count(11, share / 5.0);
      count(12, bit_of(!sesia_vec_tb.dut.u_in_port.skid_valid_q));

      // Output side
      count(13, bit_of(sesia_vec_tb.dut.u_canceller.u_out.load));
      count(14, bit_of(sesia_vec_tb.dut.u_out_merge.port_free &&
                       (sesia_vec_tb.dut.u_out_merge.skid_valid_q || sesia_vec_tb.dut.u_out_merge.push)));
      count(15, bit_of(!sesia_vec_tb.dut.u_out_merge.skid_valid_q));
      count(16, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.slot_end));
      count(17, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.slot_start));
      count(18, bit_of(sesia_vec_tb.dut.u_canceller.u_out.row_write[0] ||
                       sesia_vec_tb.dut.u_canceller.u_out.row_write[1] ||
                       sesia_vec_tb.dut.u_canceller.u_out.tone_done));
      count(19, bit_of(sesia_vec_tb.dut.u_bypass.capture && !sesia_vec_tb.dut.u_bypass.full) / 4.0);
      count(20, bit_of(sesia_vec_tb.dut.u_canceller.u_tones.beat_load[0]));
      count(21, bit_of(sesia_vec_tb.dut.u_canceller_feed.capture && sesia_vec_tb.dut.u_canceller_feed.free));
      count(22, bit_of(sesia_vec_tb.dut.u_canceller_feed.capture && sesia_vec_tb.dut.u_canceller_feed.free));
      count(23, bit_of(sesia_vec_tb.dut.u_bypass.capture && !sesia_vec_tb.dut.u_bypass.full) / 4.0);
      count(24, bit_of(sesia_vec_tb.dut.u_canceller.u_store.u_queue.write_fire));

      // Macro accesses and shared write-data changes
      for (int m = 0; m < BANKS; m++) begin
        logic men, wen, ren;
        men = sesia_vec_tb.dut.u_canceller.u_store.mem_enable[m];
        wen = sesia_vec_tb.dut.u_canceller.u_store.write_fire;
        ren = sesia_vec_tb.dut.u_canceller.u_store.read_access;
        if (men && ren && !wen) reads[m]++;
        if (men && wen && !ren) writes[m]++;
        if (men && wen && ren) both[m]++;
      end
      if (sesia_vec_tb.dut.u_canceller.u_store.head_data != last_data) data_changes++;
      if (sesia_vec_tb.dut.u_canceller.u_store.write_slot != last_slot) mask_changes++;
    end
    last_data = sesia_vec_tb.dut.u_canceller.u_store.head_data;
    last_slot = sesia_vec_tb.dut.u_canceller.u_store.write_slot;
  end

  final begin
    $display("DUTY window %0.2f to %0.2f ns, %0d cycles", from_ns, to_ns, cycles);
    foreach (names[g]) begin
      $display("DUTY group\t%s\t%0.6f\t%0.6f", names[g], loads[g] / cycles, real'(any_loads[g]) / cycles);
    end
    foreach (reads[m]) begin
      $display("DUTY bank\t%0d\t%0d\t%0d\t%0d", m, reads[m], writes[m], both[m]);
    end
    $display("DUTY write_data\t%0d\t%0d", data_changes, mask_changes);
  end

endmodule

bind sesia_vec_tb enable_duty u_enable_duty ();
