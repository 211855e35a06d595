// ----------------------------------------------------------------------------
// canceller_feed.sv - beat and write register toward the canceller
// ----------------------------------------------------------------------------

module canceller_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        capture,
  input  logic        load,
  input  logic        load_write,
  input  logic        load_first,
  input  logic [63:0] load_data,
  input  logic [8:0]  load_tone,
  input  logic [7:0]  load_mask,
  output logic        free,
  output logic        empty,
  input  logic        beat_admit,
  input  logic        wr_room,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [63:0] beat_data,
  output logic [8:0]  beat_tone,
  output logic [7:0]  beat_mask,
  output logic        wr_valid,
  output logic [8:0]  wr_tone,
  output logic [5:0]  wr_term,
  output logic [15:0] wr_data
);

  logic        valid_q;
  logic        write_q;
  logic        first_q;
  logic [63:0] data_q;
  logic [8:0]  tone_q;
  logic [7:0]  mask_q;
  logic        leave;

  // A first beat waits for beat_admit and a write for wr_room. Later beats always go.
  assign leave = valid_q & (write_q ? wr_room : (~first_q | beat_admit));
  assign free  = ~valid_q | leave | flush;
  assign empty = ~valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      first_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
      write_q <= load_write;
      first_q <= load_first;
    end else if (leave | flush) begin
      valid_q <= 1'b0;
    end
  end

  // The data follow the offered word whenever the register is free, so the load decision
  // only sets the valid bit and never reaches these enables.
  always_ff @(posedge clk) begin
    if (capture && free) begin
      data_q <= load_data;
      tone_q <= load_tone;
      mask_q <= load_mask;
    end
  end

  // Canceller side
  // Nothing is presented while the canceller is isolated or in reset.
  assign beat_valid = valid_q & ~write_q & (~first_q | beat_admit) & ~flush;
  assign beat_first = first_q;
  assign beat_data  = data_q;
  assign beat_tone  = tone_q;
  assign beat_mask  = mask_q;
  assign wr_valid   = valid_q & write_q & wr_room & ~flush;
  assign wr_tone    = data_q[48:40];
  assign wr_term    = data_q[37:32];
  assign wr_data    = data_q[15:0];

endmodule
