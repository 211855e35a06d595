// ----------------------------------------------------------------------------
// power_ctrl.sv - power-control registers and canceller reset
// ----------------------------------------------------------------------------

module power_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic pc_iso_en,
  input  logic pc_clk_en,
  input  logic pc_rst_n,
  output logic iso_n,
  output logic clock_enable,
  output logic canceller_rst_n,
  output logic power_on,
  output logic store_lost_event
);

  logic pc_iso_q;
  logic pc_clk_en_q;
  logic pc_rst_q;
  logic pc_iso_last_q;
  logic pc_rst_last_q;
  logic canceller_rst_q;

  // Pin copies
  // Isolation is held on and the canceller in reset until the pins are sampled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_iso_q      <= 1'b1;
      pc_clk_en_q   <= 1'b0;
      pc_rst_q      <= 1'b0;
      pc_iso_last_q <= 1'b1;
      pc_rst_last_q <= 1'b0;
    end else begin
      pc_iso_q      <= pc_iso_en;
      pc_clk_en_q   <= pc_clk_en;
      pc_rst_q      <= pc_rst_n;
      pc_iso_last_q <= pc_iso_q;
      pc_rst_last_q <= pc_rst_q;
    end
  end

  // Canceller reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      canceller_rst_q <= 1'b0;
    end else begin
      canceller_rst_q <= pc_rst_q;
    end
  end

  assign canceller_rst_n = canceller_rst_q | scan_mode;

  // scan_mode opens the clamps, since pc_iso_q sits in a band chain and would
  // otherwise clamp the switched chains while it shifts.
  assign iso_n            = ~pc_iso_q | scan_mode;
  assign clock_enable     = pc_clk_en_q;
  assign power_on         = ~pc_iso_q & pc_rst_q;
  assign store_lost_event = (pc_iso_q & ~pc_iso_last_q) | (~pc_rst_q & pc_rst_last_q);

endmodule
