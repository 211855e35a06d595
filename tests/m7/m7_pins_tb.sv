// ----------------------------------------------------------------------------
// m7_pins_tb.sv - macro pins of the seven-macro store, with planted faults
// ----------------------------------------------------------------------------
module m7_pins_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MACROS       = 7;
  localparam int WORDS        = 1024;

  // March C- with two backgrounds: five writes and five reads of each word
  // in each background
  localparam int BIST_WRITES  = 10;
  localparam int BIST_READS   = 10;

  // ==========================================================================
  // Port bench and the pins of its macros
  // ==========================================================================

  m7_store_tb bench ();

  logic              macro_clk;
  logic              canceller_rst_n;
  logic [MACROS-1:0] mem_enable;
  logic [MACROS-1:0] write_enable;
  logic [MACROS-1:0] read_enable;
  logic [MACROS-1:0] bist_enable;
  logic [MACROS-1:0] bist_mem_enable;
  logic [MACROS-1:0] bist_write_enable;
  logic [MACROS-1:0] bist_read_enable;
  logic [9:0]        address      [MACROS];
  logic [9:0]        bist_address [MACROS];
  logic [63:0]       write_data   [MACROS];
  logic [63:0]       write_mask   [MACROS];

  assign macro_clk       = bench.dut.u_canceller.u_store.g_bank[0].u_bank.u_sram.u_macro.A_CLK;
  assign canceller_rst_n = bench.dut.u_canceller.rst_n;

  for (genvar m = 0; m < MACROS; m++) begin : g_pins
    assign mem_enable[m]        = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_MEN;
    assign write_enable[m]      = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_WEN;
    assign read_enable[m]       = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_REN;
    assign address[m]           = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_ADDR;
    assign write_data[m]        = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_DIN;
    assign write_mask[m]        = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_BM;
    assign bist_enable[m]       = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_BIST_EN;
    assign bist_mem_enable[m]   = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_BIST_MEN;
    assign bist_write_enable[m] = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_BIST_WEN;
    assign bist_read_enable[m]  = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_BIST_REN;
    assign bist_address[m]      = bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_BIST_ADDR;
  end

  int errors;

  task automatic pin_error(input string text);
    errors++;
    bench.extra_errors++;
    if (errors <= 10) begin
      $display("PIN ERROR cycle %0d: %s", bench.cycle, text);
    end
  endtask

  // ==========================================================================
  // Functional accesses
  // ==========================================================================
  // Sampled as the macros sample them, at the rising edges of their gated
  // clock. A low read of all seven macros is followed by the high read of
  // the same tone in the next cycle, and no macro writes in either.

  int         low_reads;
  int         high_reads;
  int         writes;
  int         writes_after_reads;
  int         writes_before_reads;
  bit         write_last;
  int         cut_pairs;
  bit         low_read_last;
  bit         high_read_last;
  logic [8:0] read_tone_last;

  function automatic logic [63:0] slot_mask(input int slot);
    logic [63:0] mask;
    mask = '0;
    mask[16 * slot +: 16] = 16'hffff;
    return mask;
  endfunction

  function automatic bit write_matches(input int macro, input int tone, input int term, input logic [15:0] data);
    int slice;
    int slot;
    slice = term / 4;
    slot  = term % 4;
    return slice % MACROS == macro && address[macro] == {1'(slice / MACROS), 9'(tone)} &&
           write_mask[macro] == slot_mask(slot) && write_data[macro] == {4{data}};
  endfunction

  // Writes lost to a power event or a reset are passed over
  task automatic check_write(input int macro);
    int          tone;
    int          term;
    logic [15:0] data;
    while (bench.accepted_writes.size() != 0 && bench.accepted_writes[0].epoch != bench.epoch &&
           !write_matches(macro, bench.accepted_writes[0].tone, bench.accepted_writes[0].term,
                          bench.accepted_writes[0].data)) begin
      void'(bench.accepted_writes.pop_front());
    end
    if (bench.accepted_writes.size() == 0) begin
      pin_error($sformatf("macro %0d writes %03h with no write outstanding", macro, address[macro]));
      return;
    end
    tone = bench.accepted_writes[0].tone;
    term = bench.accepted_writes[0].term;
    data = bench.accepted_writes[0].data;
    void'(bench.accepted_writes.pop_front());
    if (!write_matches(macro, tone, term, data)) begin
      pin_error($sformatf("term %0d of tone %0d (%04h) written to macro %0d at %03h with data %016h mask %016h",
                          term, tone, data, macro, address[macro], write_data[macro], write_mask[macro]));
    end
  endtask

  // A simulated flop whose asynchronous reset is low from time zero, with no
  // falling edge, takes its reset value only at its first clock edge, so the
  // reset check starts one macro clock edge after the clock starts
  int clock_edges = 0;

  always @(posedge macro_clk) begin
    logic [MACROS-1:0] reading;
    logic [MACROS-1:0] writing;
    bit                low_read;
    bit                high_read;
    reading   = mem_enable & read_enable;
    writing   = mem_enable & write_enable;
    low_read  = 1'b0;
    high_read = 1'b0;

    if (bench.rst_n && canceller_rst_n && bist_enable == '0) begin
      if (reading != '0) begin
        if (reading != '1) begin
          pin_error($sformatf("macros %b read alone", reading));
        end
        for (int m = 1; m < MACROS; m++) begin
          if (address[m] != address[0]) begin
            pin_error($sformatf("macro %0d reads %03h while macro 0 reads %03h", m, address[m], address[0]));
          end
        end
        if (writing != '0) begin
          pin_error($sformatf("macros %b write in a read cycle", writing));
        end
        low_read  = !address[0][9];
        high_read = address[0][9];
        if (low_read && write_last) begin
          writes_before_reads++;
        end
        if (low_read) begin
          low_reads++;
        end else begin
          high_reads++;
        end
        if (high_read && !(low_read_last && address[0][8:0] == read_tone_last)) begin
          pin_error($sformatf("high read of tone %0d not behind the low read of that tone", address[0][8:0]));
        end
        read_tone_last = address[0][8:0];
      end else if (writing != '0) begin
        if ($countones(writing) != 1) begin
          pin_error($sformatf("macros %b write together", writing));
        end
        if (high_read_last) begin
          writes_after_reads++;
        end
        writes++;
        for (int m = 0; m < MACROS; m++) begin
          if (writing[m]) begin
            check_write(m);
          end
        end
      end
      if (low_read_last && !high_read) begin
        pin_error($sformatf("low read of tone %0d without its high read", read_tone_last));
      end

      // Data and mask of the macros that do not write stay at zero
      for (int m = 0; m < MACROS; m++) begin
        if (!writing[m] && (write_data[m] != '0 || write_mask[m] != '0)) begin
          pin_error($sformatf("macro %0d moves its write pins without a write", m));
        end
      end
      if ((mem_enable & ~(read_enable | write_enable)) != '0) begin
        pin_error("macro enabled without a read or write");
      end
    end
    // A reset between the two reads drops the high read
    if (clock_edges > 0 && bench.rst_n && !canceller_rst_n && (mem_enable != '0 || bist_mem_enable != '0)) begin
      pin_error($sformatf("macros %b enabled while the canceller is in reset", mem_enable | bist_mem_enable));
    end
    if (!(bench.rst_n && canceller_rst_n) && low_read_last) begin
      cut_pairs++;
    end
    clock_edges++;
    low_read_last  = low_read;
    high_read_last = high_read;
    write_last     = (mem_enable & write_enable) != '0;
  end

  // ==========================================================================
  // BIST accesses
  // ==========================================================================
  // Every enable of every macro is low in the cycle before and the cycle after
  // each change of A_BIST_EN, and a run reaches every word of every macro.

  bit [MACROS-1:0] bist_enable_last;
  bit              quiet_last;
  int              bist_runs;
  int              bist_write_count [MACROS][WORDS];
  int              bist_read_count  [MACROS][WORDS];

  task automatic check_bist_counts();
    int short_words;
    short_words = 0;
    for (int m = 0; m < MACROS; m++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (bist_write_count[m][word] != BIST_WRITES || bist_read_count[m][word] != BIST_READS) begin
          short_words++;
          if (short_words <= 4) begin
            pin_error($sformatf("BIST wrote macro %0d word %0d %0d times and read it %0d times",
                                m, word, bist_write_count[m][word], bist_read_count[m][word]));
          end
        end
        bist_write_count[m][word] = 0;
        bist_read_count[m][word]  = 0;
      end
    end
  endtask

  always @(posedge macro_clk) begin
    bit quiet;
    bit changed;
    quiet   = (mem_enable == '0) && (bist_mem_enable == '0);
    changed = bist_enable != bist_enable_last;
    if (bench.rst_n && canceller_rst_n) begin
      if (bist_enable != '0 && bist_enable != '1) begin
        pin_error($sformatf("A_BIST_EN %b differs between macros", bist_enable));
      end
      if (changed && !(quiet && quiet_last)) begin
        pin_error("a macro is enabled next to a change of A_BIST_EN");
      end
      if (bist_enable != '0 && mem_enable != '0) begin
        pin_error("functional access while A_BIST_EN is high");
      end
      for (int m = 0; m < MACROS; m++) begin
        if (bist_enable[m] && bist_mem_enable[m]) begin
          if (bist_write_enable[m] && bist_read_enable[m]) begin
            pin_error("BIST reads and writes at once");
          end
          if (bist_write_enable[m]) begin
            bist_write_count[m][bist_address[m]]++;
          end
          if (bist_read_enable[m]) begin
            bist_read_count[m][bist_address[m]]++;
          end
        end
      end
      if (bist_enable_last != '0 && bist_enable == '0) begin
        bist_runs++;
        check_bist_counts();
      end
    end
    bist_enable_last  = bist_enable;
    quiet_last        = quiet;
  end

  // ==========================================================================
  // Capture words
  // ==========================================================================
  // A capture word loads only at the edge after a read of its half (a BIST
  // read counts for the low word). A_DOUT holds between reads, so a word
  // that loaded in other cycles as well would still end right and show at
  // no port.

  // The loads are counted from the first falling macro clock edge on, since
  // at the first rising edge a read register whose reset is low from time
  // zero still holds its random start value (see the reset check above).
  int capture_low_loads  [MACROS];
  int capture_high_loads [MACROS];
  int bist_reads;
  bit loads_counted = 1'b0;

  always @(negedge macro_clk) begin
    loads_counted <= 1'b1;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_capture
    always @(posedge bench.dut.u_canceller.u_store.g_bank[m].u_bank.capture_low_clk) begin
      if (loads_counted) begin
        capture_low_loads[m]++;
      end
    end

    always @(posedge bench.dut.u_canceller.u_store.g_bank[m].u_bank.capture_high_clk) begin
      if (loads_counted) begin
        capture_high_loads[m]++;
      end
    end
  end

  always @(posedge macro_clk) begin
    if (bench.rst_n && canceller_rst_n && bist_enable[0] && bist_mem_enable[0] && bist_read_enable[0]) begin
      bist_reads++;
    end
  end

  task automatic check_capture_loads();
    for (int m = 0; m < MACROS; m++) begin
      if (capture_low_loads[m] != low_reads + bist_reads || capture_high_loads[m] != high_reads) begin
        pin_error($sformatf("macro %0d: capture words loaded %0d and %0d times for %0d and %0d reads",
                            m, capture_low_loads[m], capture_high_loads[m], low_reads + bist_reads, high_reads));
      end
    end
  endtask

  // ==========================================================================
  // Planted macro fault
  // ==========================================================================
  // +fault_macro=M sticks one read data bit of macro M while the last BIST
  // read was in the half that +fault_half names (high unless it says low),
  // and the port bench then expects bist_fail bits M and M+7 alone.

  // Bit 5 of the I code of slot 2
  localparam int FAULT_BIT = 37;

  int   fault_macro = -1;
  bit   fault_high  = 1'b1;
  logic fault_value = 1'b1;

  for (genvar m = 0; m < MACROS; m++) begin : g_fault
    bit read_high_last;
    bit forced;

    always @(posedge macro_clk) begin
      if (bist_enable[m] && bist_mem_enable[m] && bist_read_enable[m]) begin
        read_high_last <= bist_address[m][9];
      end
    end

    assign forced = (fault_macro == m) && bist_enable[m] && (read_high_last == fault_high);

    always @(forced) begin
      if (forced) begin
        force bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_DOUT[FAULT_BIT] = fault_value;
      end else begin
        release bench.dut.u_canceller.u_store.g_bank[m].u_bank.u_sram.u_macro.A_DOUT[FAULT_BIT];
      end
    end
  end

  // +plant=write_in_read raises A_WEN of macro 3 in the high read of the
  // fortieth tone, which the checks above must report
  string plant      = "";
  int    plant_tone = 40;

  always @(posedge macro_clk) begin
    if (plant == "write_in_read" && bist_enable == '0 && (mem_enable & read_enable) == '1 && !address[0][9]) begin
      plant_tone--;
      if (plant_tone == 0) begin
        force bench.dut.u_canceller.u_store.g_bank[3].u_bank.u_sram.u_macro.A_WEN = 1'b1;
        @(posedge macro_clk);
        @(negedge macro_clk);
        release bench.dut.u_canceller.u_store.g_bank[3].u_bank.u_sram.u_macro.A_WEN;
      end
    end
  end

  initial begin
    string half;
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    if ($value$plusargs("fault_half=%s", half)) begin
      fault_high = half != "low";
    end
    void'($value$plusargs("fault_value=%d", fault_value));
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  // Checked as the port bench finishes, before it prints its verdict. Every
  // tone on the canceller path is read once in each half when no reset cut
  // the run.

  int canceller_tones;

  always @(posedge bench.finishing) begin
    canceller_tones = 0;
    foreach (bench.first_paths[n]) begin
      canceller_tones += int'(bench.first_paths[n]);
    end
    $display("pins: %0d low and %0d high reads (%0d pairs cut by a reset), %0d canceller tones, %0d writes (%0d right before a low read, %0d right behind a high read), %0d BIST runs",
             low_reads, high_reads, cut_pairs, canceller_tones, writes, writes_before_reads, writes_after_reads, bist_runs);
    if (bench.test_name != "resets") begin
      check_capture_loads();
    end
    if (low_reads != high_reads + cut_pairs) begin
      pin_error($sformatf("%0d low reads against %0d high reads", low_reads, high_reads));
    end
    if (bench.test_name != "resets" && low_reads != canceller_tones) begin
      pin_error($sformatf("%0d reads for %0d canceller tones", low_reads, canceller_tones));
    end
    if (bench.test_name == "bist" && bist_runs != 2) begin
      pin_error($sformatf("%0d BIST runs seen at the pins, expected 2", bist_runs));
    end
    foreach (bench.accepted_writes[n]) begin
      if (bench.accepted_writes[n].epoch == bench.epoch) begin
        pin_error($sformatf("write of term %0d of tone %0d never reached its macro",
                            bench.accepted_writes[n].term, bench.accepted_writes[n].tone));
        break;
      end
    end
  end

endmodule
