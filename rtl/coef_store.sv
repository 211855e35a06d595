// ----------------------------------------------------------------------------
// coef_store.sv - coefficient macros, write queue and memory BIST
// ----------------------------------------------------------------------------
module coef_store (
  input  logic         clk,
  input  logic         rst_n,
  output logic         wr_room,
  input  logic         wr_valid,
  input  logic [8:0]   wr_tone,
  input  logic [5:0]   wr_term,
  input  logic [15:0]  wr_data,
  output logic [3:0]   wq_level,
  input  logic         tone_mark,
  input  logic [8:0]   mark_tone,
  output logic         rd_ok,
  input  logic         rd_go,
  input  logic [8:0]   rd_tone,
  input  logic         shift,
  output logic [895:0] coef_p1,
  output logic [895:0] coef_p2,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [13:0]  bist_fail,
  output logic         store_idle
);

  localparam int BANKS = 14;

  // Writes to a tone's own index queue up behind it from its last beat to its
  // capture. That is seven writes for a first beat taken eleven cycles before
  // its slot, so eight entries keep the link running at full rate.
  localparam int QUEUE_DEPTH = 8;

  // ==========================================================================
  // Write queue
  // ==========================================================================
  logic        write_fire;
  logic [8:0]  head_tone;
  logic [5:0]  head_term;
  logic [15:0] head_data;
  logic        access_allow;
  logic        bist_busy_next;

  write_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_tone        (wr_tone),
    .wr_term        (wr_term),
    .wr_data        (wr_data),
    .wr_room        (wr_room),
    .level          (wq_level),
    .tone_mark      (tone_mark),
    .mark_tone      (mark_tone),
    .rd_ok          (rd_ok),
    .rd_go          (rd_go),
    .access_allow   (access_allow),
    .bist_busy_next (bist_busy_next),
    .idle           (store_idle),
    .write_fire     (write_fire),
    .head_tone      (head_tone),
    .head_term      (head_term),
    .head_data      (head_data)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  logic             bist_enable;
  logic             bist_mem_enable;
  logic             bist_write_enable;
  logic             bist_read_enable;
  logic [8:0]       bist_address;
  logic             bist_data_even;
  logic             bist_data_odd;
  logic             compare_enable;
  logic             expect_even;
  logic             expect_odd;
  logic [BANKS-1:0] mismatch;

  mbist #(
    .BANKS (BANKS)
  ) u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (bist_start),
    .store_idle        (store_idle),
    .busy              (bist_busy),
    .busy_next         (bist_busy_next),
    .done              (bist_done),
    .fail              (bist_fail),
    .access_allow      (access_allow),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data_even    (bist_data_even),
    .bist_data_odd     (bist_data_odd),
    .compare_enable    (compare_enable),
    .expect_even       (expect_even),
    .expect_odd        (expect_odd),
    .mismatch          (mismatch)
  );

  // ==========================================================================
  // Shared macro nets
  // ==========================================================================
  // The read is sampled by the macros at the end of the rd_go cycle, so the
  // nets below run unregistered from rd_go to the macro pins.
  logic             read_access;
  logic [8:0]       address;
  logic [3:0]       write_slot;
  logic [BANKS-1:0] mem_enable;

  assign read_access = rd_go & access_allow;
  assign address     = rd_go ? rd_tone : head_tone;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_slot[s] = head_term[1:0] == 2'(s);
    end
  end

  always_comb begin
    for (int m = 0; m < BANKS; m++) begin
      mem_enable[m] = read_access | (write_fire & (head_term[5:2] == 4'(m)));
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    coef_bank u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .mem_enable        (mem_enable[m]),
      .write_enable      (write_fire),
      .read_enable       (read_access),
      .address           (address),
      .write_term        (head_data),
      .write_slot        (write_slot),
      .bist_enable       (bist_enable),
      .bist_mem_enable   (bist_mem_enable),
      .bist_write_enable (bist_write_enable),
      .bist_read_enable  (bist_read_enable),
      .bist_address      (bist_address),
      .bist_data_even    (bist_data_even),
      .bist_data_odd     (bist_data_odd),
      .shift             (shift),
      .capture           (coef_p1[64*m +: 64]),
      .pass2             (coef_p2[64*m +: 64]),
      .compare_enable    (compare_enable),
      .expect_even       (expect_even),
      .expect_odd        (expect_odd),
      .mismatch          (mismatch[m])
    );
  end

endmodule
