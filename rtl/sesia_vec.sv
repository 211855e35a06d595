// ----------------------------------------------------------------------------
// sesia_vec.sv - Sesia-VEC top level and always-on band
// ----------------------------------------------------------------------------

module sesia_vec #(
  parameter int LANES  = 7,
  parameter int N_SCAN = 24
) (
  input  logic              clk,
  input  logic              txclk,
  input  logic              rst_n,
  input  logic              tx_rst_n,
  input  logic              sym_in_valid,
  output logic              sym_in_ready,
  input  logic [1:0]        sym_in_type,
  input  logic [63:0]       sym_in_data,
  output logic              sym_out_valid,
  input  logic              sym_out_ready,
  output logic [1:0]        sym_out_type,
  output logic [63:0]       sym_out_data,
  input  logic              tb_in_valid,
  input  logic [255:0]      tb_in_data,
  output logic              tb_out_valid,
  output logic [255:0]      tb_out_data,
  input  logic              pc_iso_en,
  input  logic              pc_clk_en,
  input  logic              pc_rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [N_SCAN-1:0] scan_in,
  output logic [N_SCAN-1:0] scan_out
);

  localparam int CANCELLER_CHAINS = 18;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic band_rst_n;
  logic tx_band_rst_n;
  logic canceller_clk;
  logic canceller_rst_n;
  logic canceller_clock_enable;
  logic iso_n;
  logic power_on;
  logic store_lost_event;

  reset_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (band_rst_n)
  );

  reset_sync u_tx_rst_sync (
    .clk         (txclk),
    .async_rst_n (tx_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (tx_band_rst_n)
  );

  power_ctrl u_power_ctrl (
    .clk              (clk),
    .rst_n            (band_rst_n),
    .scan_mode        (scan_mode),
    .pc_iso_en        (pc_iso_en),
    .pc_clk_en        (pc_clk_en),
    .pc_rst_n         (pc_rst_n),
    .iso_n            (iso_n),
    .clock_enable     (canceller_clock_enable),
    .canceller_rst_n  (canceller_rst_n),
    .power_on         (power_on),
    .store_lost_event (store_lost_event)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (canceller_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (canceller_clk)
  );

  // --------------------------------------------------------------------------
  // Canceller and isolation clamps
  // --------------------------------------------------------------------------

  logic                        feed_beat_valid;
  logic                        feed_beat_first;
  logic [63:0]                 feed_beat_data;
  logic [8:0]                  feed_beat_tone;
  logic [7:0]                  feed_beat_mask;
  logic                        feed_wr_valid;
  logic [8:0]                  feed_wr_tone;
  logic [5:0]                  feed_wr_term;
  logic [15:0]                 feed_wr_data;
  logic                        bist_start;
  logic                        canceller_ready;

  logic [CANCELLER_CHAINS-1:0] raw_scan_out;
  logic                        raw_beat_admit;
  logic                        raw_wr_room;
  logic                        raw_bist_busy;
  logic                        raw_bist_done;
  logic [13:0]                 raw_bist_fail;
  logic                        raw_out_valid;
  logic [63:0]                 raw_out_data;
  logic                        raw_idle;

  logic [CANCELLER_CHAINS-1:0] iso_scan_out;
  logic                        beat_admit;
  logic                        wr_room;
  logic                        bist_busy;
  logic                        bist_done;
  logic [13:0]                 bist_fail;
  logic                        canceller_valid;
  logic [63:0]                 canceller_data;
  logic                        idle;

  canceller #(
    .LANES       (LANES),
    .SCAN_CHAINS (CANCELLER_CHAINS)
  ) u_canceller (
    .clk        (canceller_clk),
    .rst_n      (canceller_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[CANCELLER_CHAINS-1:0]),
    .scan_out   (raw_scan_out),
    .beat_admit (raw_beat_admit),
    .beat_valid (feed_beat_valid),
    .beat_first (feed_beat_first),
    .beat_data  (feed_beat_data),
    .beat_tone  (feed_beat_tone),
    .beat_mask  (feed_beat_mask),
    .wr_room    (raw_wr_room),
    .wr_valid   (feed_wr_valid),
    .wr_tone    (feed_wr_tone),
    .wr_term    (feed_wr_term),
    .wr_data    (feed_wr_data),
    .bist_start (bist_start),
    .bist_busy  (raw_bist_busy),
    .bist_done  (raw_bist_done),
    .bist_fail  (raw_bist_fail),
    .out_valid  (raw_out_valid),
    .out_data   (raw_out_data),
    .out_ready  (canceller_ready),
    .idle       (raw_idle)
  );

  // Every canceller output crosses one clamp into the band
  iso_clamp u_iso_scan_out [CANCELLER_CHAINS-1:0] (
    .signal  (raw_scan_out),
    .iso_n   (iso_n),
    .clamped (iso_scan_out)
  );

  iso_clamp u_iso_beat_admit (
    .signal  (raw_beat_admit),
    .iso_n   (iso_n),
    .clamped (beat_admit)
  );

  iso_clamp u_iso_wr_room (
    .signal  (raw_wr_room),
    .iso_n   (iso_n),
    .clamped (wr_room)
  );

  iso_clamp u_iso_bist_busy (
    .signal  (raw_bist_busy),
    .iso_n   (iso_n),
    .clamped (bist_busy)
  );

  iso_clamp u_iso_bist_done (
    .signal  (raw_bist_done),
    .iso_n   (iso_n),
    .clamped (bist_done)
  );

  iso_clamp u_iso_bist_fail [13:0] (
    .signal  (raw_bist_fail),
    .iso_n   (iso_n),
    .clamped (bist_fail)
  );

  iso_clamp u_iso_out_valid (
    .signal  (raw_out_valid),
    .iso_n   (iso_n),
    .clamped (canceller_valid)
  );

  iso_clamp u_iso_out_data [63:0] (
    .signal  (raw_out_data),
    .iso_n   (iso_n),
    .clamped (canceller_data)
  );

  iso_clamp u_iso_idle (
    .signal  (raw_idle),
    .iso_n   (iso_n),
    .clamped (idle)
  );

  // --------------------------------------------------------------------------
  // Symbol input and parser
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [1:0]  head_type;
  logic [63:0] head_data;
  logic        head_take;

  logic        ready;
  logic        path;
  logic        route_canceller;
  logic        path_ok;
  logic        tracker_room;
  logic        feed_free;
  logic        feed_empty;
  logic        side_room;
  logic        side_empty;
  logic [63:0] status_word;
  logic        cancel_en;
  logic [7:0]  mask;

  logic        feed_load;
  logic        feed_write;
  logic        feed_first;
  logic [63:0] feed_data;
  logic [8:0]  feed_tone;
  logic        side_push;
  logic [1:0]  side_type;
  logic [63:0] side_data;
  logic        tone_start;
  logic        tone_type;
  logic        bist_go;
  logic        ctrl_write;
  logic        mask_write;
  logic        flag_clear;
  logic        count_clear;
  logic [9:0]  write_value;
  logic [1:0]  status_page;
  logic        write_refused;
  logic        bist_refused;
  logic        enable_refused;
  logic        framing;
  logic        index_wrap;
  logic        dropped_code3;
  logic        cfg_in_tone;
  logic        bad_config;

  in_port u_in_port (
    .clk          (clk),
    .rst_n        (band_rst_n),
    .sym_in_valid (sym_in_valid),
    .sym_in_ready (sym_in_ready),
    .sym_in_type  (sym_in_type),
    .sym_in_data  (sym_in_data),
    .head_valid   (head_valid),
    .head_type    (head_type),
    .head_data    (head_data),
    .head_take    (head_take)
  );

  cfg_parser u_cfg_parser (
    .clk             (clk),
    .rst_n           (band_rst_n),
    .head_valid      (head_valid),
    .head_type       (head_type),
    .head_data       (head_data),
    .head_take       (head_take),
    .ready           (ready),
    .power_on        (power_on),
    .route_canceller (route_canceller),
    .path_ok         (path_ok),
    .tracker_room    (tracker_room),
    .feed_free       (feed_free),
    .feed_empty      (feed_empty),
    .idle            (idle),
    .side_room       (side_room),
    .status_word     (status_word),
    .feed_load       (feed_load),
    .feed_write      (feed_write),
    .feed_first      (feed_first),
    .feed_data       (feed_data),
    .feed_tone       (feed_tone),
    .side_push       (side_push),
    .side_type       (side_type),
    .side_data       (side_data),
    .tone_start      (tone_start),
    .tone_type       (tone_type),
    .bist_go         (bist_go),
    .ctrl_write      (ctrl_write),
    .mask_write      (mask_write),
    .flag_clear      (flag_clear),
    .count_clear     (count_clear),
    .write_value     (write_value),
    .status_page     (status_page),
    .write_refused   (write_refused),
    .bist_refused    (bist_refused),
    .enable_refused  (enable_refused),
    .framing         (framing),
    .index_wrap      (index_wrap),
    .dropped_code3   (dropped_code3),
    .cfg_in_tone     (cfg_in_tone),
    .bad_config      (bad_config)
  );

  // --------------------------------------------------------------------------
  // Registers and path control
  // --------------------------------------------------------------------------

  logic       stage_empty;
  logic       tracker_empty;
  logic       head_tone_type;
  logic [1:0] head_beat;
  logic       head_zeroed;
  logic       discard;
  logic [3:0] read_tag;
  logic [3:0] write_tag;
  logic       beat_merged;
  logic [3:0] zeroed_tones;

  // The status reports BIST as running from the start pulse on, one cycle
  // before the canceller's own busy flag rises.
  logic       bist_running;

  assign bist_running = bist_busy | bist_start;

  ctrl_regs u_ctrl_regs (
    .clk              (clk),
    .rst_n            (band_rst_n),
    .ready            (ready),
    .path             (path),
    .power_on         (power_on),
    .bist_busy        (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .ctrl_write       (ctrl_write),
    .mask_write       (mask_write),
    .flag_clear       (flag_clear),
    .count_clear      (count_clear),
    .write_value      (write_value),
    .store_lost_event (store_lost_event),
    .bist_go          (bist_go),
    .write_refused    (write_refused),
    .bist_refused     (bist_refused),
    .enable_refused   (enable_refused),
    .framing          (framing),
    .index_wrap       (index_wrap),
    .dropped_code3    (dropped_code3),
    .cfg_in_tone      (cfg_in_tone),
    .bad_config       (bad_config),
    .zeroed_tones     (zeroed_tones),
    .status_page      (status_page),
    .cancel_en        (cancel_en),
    .mask             (mask),
    .status_word      (status_word)
  );

  path_ctrl u_path_ctrl (
    .clk             (clk),
    .rst_n           (band_rst_n),
    .power_on        (power_on),
    .bist_busy       (bist_busy),
    .cancel_en       (cancel_en),
    .ready           (ready),
    .path            (path),
    .route_canceller (route_canceller),
    .path_ok         (path_ok),
    .tone_start      (tone_start),
    .tone_type       (tone_type),
    .bist_go         (bist_go),
    .bist_start      (bist_start),
    .side_empty      (side_empty),
    .stage_empty     (stage_empty),
    .tracker_room    (tracker_room),
    .tracker_empty   (tracker_empty),
    .head_type       (head_tone_type),
    .head_beat       (head_beat),
    .head_zeroed     (head_zeroed),
    .discard         (discard),
    .read_tag        (read_tag),
    .write_tag       (write_tag),
    .beat_merged     (beat_merged),
    .zeroed_tones    (zeroed_tones)
  );

  canceller_feed u_canceller_feed (
    .clk        (clk),
    .rst_n      (band_rst_n),
    .flush      (~power_on),
    .capture    (head_valid),
    .load       (feed_load),
    .load_write (feed_write),
    .load_first (feed_first),
    .load_data  (feed_data),
    .load_tone  (feed_tone),
    .load_mask  (mask),
    .free       (feed_free),
    .empty      (feed_empty),
    .beat_admit (beat_admit),
    .wr_room    (wr_room),
    .beat_valid (feed_beat_valid),
    .beat_first (feed_beat_first),
    .beat_data  (feed_beat_data),
    .beat_tone  (feed_beat_tone),
    .beat_mask  (feed_beat_mask),
    .wr_valid   (feed_wr_valid),
    .wr_tone    (feed_wr_tone),
    .wr_term    (feed_wr_term),
    .wr_data    (feed_wr_data)
  );

  // --------------------------------------------------------------------------
  // Bypass and output
  // --------------------------------------------------------------------------

  logic        side_valid;
  logic [1:0]  side_head_type;
  logic [63:0] side_head_data;
  logic [3:0]  side_head_tag;
  logic        side_pop;

  bypass u_bypass (
    .clk        (clk),
    .rst_n      (band_rst_n),
    .capture    (head_valid),
    .push       (side_push),
    .push_type  (side_type),
    .push_data  (side_data),
    .push_tag   (write_tag),
    .room       (side_room),
    .empty      (side_empty),
    .head_valid (side_valid),
    .head_type  (side_head_type),
    .head_data  (side_head_data),
    .head_tag   (side_head_tag),
    .pop        (side_pop)
  );

  out_merge u_out_merge (
    .clk             (clk),
    .rst_n           (band_rst_n),
    .sym_out_valid   (sym_out_valid),
    .sym_out_ready   (sym_out_ready),
    .sym_out_type    (sym_out_type),
    .sym_out_data    (sym_out_data),
    .side_valid      (side_valid),
    .side_type       (side_head_type),
    .side_data       (side_head_data),
    .side_tag        (side_head_tag),
    .side_pop        (side_pop),
    .tracker_empty   (tracker_empty),
    .head_type       (head_tone_type),
    .head_beat       (head_beat),
    .head_zeroed     (head_zeroed),
    .discard         (discard),
    .read_tag        (read_tag),
    .beat_merged     (beat_merged),
    .canceller_valid (canceller_valid),
    .canceller_data  (canceller_data),
    .canceller_ready (canceller_ready),
    .stage_empty     (stage_empty)
  );

  // --------------------------------------------------------------------------
  // Through bus and scan
  // --------------------------------------------------------------------------

  through_bus u_through_bus (
    .txclk        (txclk),
    .rst_n        (tx_band_rst_n),
    .tb_in_valid  (tb_in_valid),
    .tb_in_data   (tb_in_data),
    .tb_out_valid (tb_out_valid),
    .tb_out_data  (tb_out_data)
  );

  // Band and through-bus chains are stitched after synthesis, so their ports are idle here
  logic                unused_scan_in;
  logic [N_SCAN-1:0]   chain_out;

  assign unused_scan_in = ^scan_in[N_SCAN-1:CANCELLER_CHAINS];
  assign chain_out      = {{(N_SCAN-CANCELLER_CHAINS){1'b0}}, iso_scan_out};

  // Scan outputs
  // Each chain leaves through a gate that scan_mode opens, so that outside
  // scan test no last flop, which may hold an unknown value after reset,
  // reaches a pin.
  scan_out_gate u_scan_gate [N_SCAN-1:0] (
    .chain     (chain_out),
    .scan_mode (scan_mode),
    .scan_out  (scan_out)
  );

endmodule
