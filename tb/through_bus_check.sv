// ----------------------------------------------------------------------------
// through_bus_check.sv - random traffic and two-stage model of the through bus
// ----------------------------------------------------------------------------
module through_bus_check (
  input  logic         txclk,
  input  logic         tx_rst_n,
  input  logic         enable,
  input  int unsigned  seed,

  output logic         tb_in_valid,
  output logic [255:0] tb_in_data,
  input  logic         tb_out_valid,
  input  logic [255:0] tb_out_data,

  output int           errors,
  output int           words,
  output int           resets,
  output int           early_releases,
  output int           late_releases
);

  timeunit 1ns;
  timeprecision 1ps;

  // The first edge that samples tb_in after tx_rst_n rises is the third or the
  // fourth, so one model runs for each and a mismatch retires its model.
  localparam int FIRST_EDGE_EARLY = 3;
  localparam int FIRST_EDGE_LATE  = 4;
  localparam int FORCED_CYCLES    = 6;
  localparam int REPORT_LIMIT     = 10;

  logic [256:0] early_stage1;
  logic [256:0] early_stage2;
  logic [256:0] late_stage1;
  logic [256:0] late_stage2;
  bit           early_alive     = 1'b1;
  bit           late_alive      = 1'b1;
  bit           seeded          = 1'b0;
  bit           reset_acted     = 1'b0;
  bit           in_reset        = 1'b0;
  int           since_release   = 0;

  initial begin
    errors      = 0;
    words       = 0;
    resets      = 0;
    early_releases = 0;
    late_releases  = 0;
    tb_in_valid = 1'b0;
    tb_in_data  = '0;
  end

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom();
    end
    return word;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL: %0.3f ns: through bus: %s", $realtime, message);
    end
  endtask

  // Check, drive and model, all at the falling edge
  always @(negedge txclk) begin
    if (enable) begin
      logic [256:0] seen;
      int           edge_index;

      if (!seeded) begin
        void'($urandom(seed));
        seeded = 1'b1;
      end

      seen = {tb_out_valid, tb_out_data};

      // Reset held: both stages cleared at once
      if (!tx_rst_n) begin
        if (!in_reset) begin
          resets++;
        end
        in_reset      = 1'b1;
        since_release = 0;
        early_stage1  = '0;
        early_stage2  = '0;
        late_stage1   = '0;
        late_stage2   = '0;
        early_alive   = 1'b1;
        late_alive    = 1'b1;
        if (reset_acted && seen !== '0) begin
          report($sformatf("tb_out is %0h during tx_rst_n, expected 0", seen));
        end
        reset_acted = 1'b1;
      end else if (reset_acted) begin
        if (in_reset) begin
          in_reset = 1'b0;
        end
        if ($isunknown(seen)) begin
          report($sformatf("tb_out unknown: valid %b data %h", tb_out_valid, tb_out_data));
        end
        if (early_alive && seen !== early_stage2) begin
          early_alive = 1'b0;
        end
        if (late_alive && seen !== late_stage2) begin
          late_alive = 1'b0;
        end
        if (!early_alive && !late_alive) begin
          report($sformatf("tb_out %0h, expected %0h (tb_in sampled from edge 3 after tx_rst_n) or %0h (edge 4)",
                           seen, early_stage2, late_stage2));
          early_stage2 = seen;
          late_stage2  = seen;
          early_alive  = 1'b1;
          late_alive   = 1'b1;
        end
        words++;

        // Which first edge the release showed
        if (since_release == FORCED_CYCLES) begin
          if (early_alive && !late_alive) begin
            early_releases++;
          end
          if (late_alive && !early_alive) begin
            late_releases++;
          end
        end
      end

      // Next word, valid forced just after a release
      tb_in_data = random_word();
      if (tx_rst_n && since_release < FORCED_CYCLES) begin
        tb_in_valid = 1'b1;
      end else begin
        tb_in_valid = ($urandom_range(0, 99) < 75);
      end

      // Stages at the coming rising edge
      if (tx_rst_n && reset_acted) begin
        since_release++;
        edge_index = since_release;
        if (edge_index >= FIRST_EDGE_EARLY) begin
          early_stage2 = early_stage1;
          early_stage1 = {tb_in_valid, tb_in_data};
        end
        if (edge_index >= FIRST_EDGE_LATE) begin
          late_stage2 = late_stage1;
          late_stage1 = {tb_in_valid, tb_in_data};
        end
      end
    end
  end

endmodule
