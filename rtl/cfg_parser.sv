// ----------------------------------------------------------------------------
// cfg_parser.sv - framing, tone index and configuration words
// ----------------------------------------------------------------------------

module cfg_parser (
  input  logic        clk,
  input  logic        rst_n,

  // Input register
  input  logic        head_valid,
  input  logic [1:0]  head_type,
  input  logic [63:0] head_data,
  output logic        head_take,

  // State of the other units
  input  logic        ready,
  input  logic        power_on,
  input  logic        route_canceller,
  input  logic        path_ok,
  input  logic        tracker_room,
  input  logic        feed_free,
  input  logic        feed_empty,
  input  logic        idle,
  input  logic        side_room,
  input  logic [63:0] status_word,

  // Canceller feed
  output logic        feed_load,
  output logic        feed_write,
  output logic        feed_first,
  output logic [63:0] feed_data,
  output logic [8:0]  feed_tone,

  // Bypass queue
  output logic        side_push,
  output logic [1:0]  side_type,
  output logic [63:0] side_data,

  // Path control
  output logic        tone_start,
  output logic        tone_type,
  output logic        bist_go,

  // Registers and events
  output logic        ctrl_write,
  output logic        mask_write,
  output logic        flag_clear,
  output logic        count_clear,
  output logic [9:0]  write_value,
  output logic [1:0]  status_page,
  output logic        write_refused,
  output logic        bist_refused,
  output logic        enable_refused,
  output logic        framing,
  output logic        index_wrap,
  output logic        dropped_code3,
  output logic        cfg_in_tone,
  output logic        bad_config
);

  // Type codes
  localparam logic [1:0] TYPE_SAMPLE = 2'd0;
  localparam logic [1:0] TYPE_FIRST  = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;
  localparam logic [1:0] TYPE_UNUSED = 2'd3;

  // Opcodes
  localparam logic [3:0] OP_NOP        = 4'h0;
  localparam logic [3:0] OP_REG_WRITE  = 4'h1;
  localparam logic [3:0] OP_COEF_WRITE = 4'h2;
  localparam logic [3:0] OP_STATUS     = 4'h3;
  localparam logic [3:0] OP_BIST_START = 4'h4;

  // Register addresses
  localparam logic [3:0] REG_CTRL        = 4'h0;
  localparam logic [3:0] REG_MASK        = 4'h1;
  localparam logic [3:0] REG_FLAG_CLEAR  = 4'h2;
  localparam logic [3:0] REG_COUNT_CLEAR = 4'h3;

  // Routes of the tone in progress
  localparam logic [1:0] ROUTE_BYPASS    = 2'd0;
  localparam logic [1:0] ROUTE_CANCELLER = 2'd1;
  localparam logic [1:0] ROUTE_DISCARD   = 2'd2;

  localparam logic [5:0] LAST_TERM = 6'd55;

  logic [1:0] beat_pos_q;
  logic [1:0] route_q;
  logic [8:0] last_index_q;
  logic       started_q;
  logic [1:0] route;
  logic       in_tone;
  logic [3:0] opcode;
  logic [3:0] reg_address;
  logic       route_open;
  logic       fill;
  logic       advance;
  logic [8:0] index;

  assign in_tone     = beat_pos_q != 2'd0;
  assign opcode      = head_data[63:60];
  assign reg_address = head_data[59:56];
  assign write_value = head_data[9:0];
  assign status_page = head_data[1:0];

  // The rest of a canceller tone is dropped once the canceller is isolated or reset,
  // because the tone has already been completed with zero beats at the output.
  assign route = (route_q == ROUTE_CANCELLER && !power_on) ? ROUTE_DISCARD : route_q;

  always_comb begin
    unique case (route)
      ROUTE_CANCELLER: route_open = feed_free;
      ROUTE_BYPASS:    route_open = side_room;
      default:         route_open = 1'b1;
    endcase
  end

  // Tone index
  assign index = (head_type == TYPE_FIRST || !started_q) ? 9'd0 : last_index_q + 1'b1;

  // Decode
  always_comb begin
    head_take      = 1'b0;
    feed_load      = 1'b0;
    feed_write     = 1'b0;
    feed_first     = 1'b0;
    feed_data      = head_data;
    feed_tone      = index;
    side_push      = 1'b0;
    side_type      = TYPE_SAMPLE;
    side_data      = head_data;
    tone_start     = 1'b0;
    tone_type      = head_type == TYPE_FIRST;
    bist_go        = 1'b0;
    ctrl_write     = 1'b0;
    mask_write     = 1'b0;
    flag_clear     = 1'b0;
    count_clear    = 1'b0;
    write_refused  = 1'b0;
    bist_refused   = 1'b0;
    enable_refused = 1'b0;
    framing        = 1'b0;
    index_wrap     = 1'b0;
    dropped_code3  = 1'b0;
    cfg_in_tone    = 1'b0;
    bad_config     = 1'b0;
    fill           = 1'b0;
    advance        = 1'b0;

    if (head_valid) begin
      unique case (head_type)
        TYPE_UNUSED: begin
          head_take     = 1'b1;
          dropped_code3 = 1'b1;
        end

        TYPE_CONFIG: begin
          if (in_tone) begin
            head_take   = 1'b1;
            cfg_in_tone = 1'b1;
          end else begin
            unique case (opcode)
              OP_NOP: begin
                head_take = 1'b1;
              end

              OP_REG_WRITE: begin
                head_take = 1'b1;
                unique case (reg_address)
                  REG_CTRL: begin
                    ctrl_write     = 1'b1;
                    enable_refused = write_value[0] & ~ready;
                  end
                  REG_MASK:        mask_write  = 1'b1;
                  REG_FLAG_CLEAR:  flag_clear  = 1'b1;
                  REG_COUNT_CLEAR: count_clear = 1'b1;
                  default:         bad_config  = 1'b1;
                endcase
              end

              OP_COEF_WRITE: begin
                if (head_data[37:32] > LAST_TERM) begin
                  head_take  = 1'b1;
                  bad_config = 1'b1;
                end else if (!ready) begin
                  head_take     = 1'b1;
                  write_refused = 1'b1;
                end else if (feed_free) begin
                  head_take  = 1'b1;
                  feed_load  = 1'b1;
                  feed_write = 1'b1;
                end
              end

              OP_STATUS: begin
                if (side_room) begin
                  head_take = 1'b1;
                  side_push = 1'b1;
                  side_type = TYPE_CONFIG;
                  side_data = status_word;
                end
              end

              // BIST waits here, with the input stalled, until the canceller has
              // taken every beat and write and holds nothing.
              OP_BIST_START: begin
                if (!ready) begin
                  head_take    = 1'b1;
                  bist_refused = 1'b1;
                end else if (feed_empty && idle) begin
                  head_take = 1'b1;
                  bist_go   = 1'b1;
                end
              end

              default: begin
                head_take  = 1'b1;
                bad_config = 1'b1;
              end
            endcase
          end
        end

        default: begin
          if (!in_tone) begin
            // First beat
            if (path_ok) begin
              if (route_canceller) begin
                if (feed_free && tracker_room) begin
                  head_take  = 1'b1;
                  feed_load  = 1'b1;
                  feed_first = 1'b1;
                  tone_start = 1'b1;
                end
              end else if (side_room) begin
                head_take  = 1'b1;
                side_push  = 1'b1;
                side_type  = head_type;
                tone_start = 1'b1;
              end
            end
            index_wrap = tone_start & (head_type == TYPE_SAMPLE) & started_q & (&last_index_q);
          end else begin
            // Later beat, or a zero beat that fills a tone cut short by a code 1
            fill = head_type == TYPE_FIRST;
            if (route_open) begin
              advance   = 1'b1;
              head_take = ~fill;
              framing   = fill & (beat_pos_q == 2'd3);
              feed_load = route == ROUTE_CANCELLER;
              side_push = route == ROUTE_BYPASS;
              if (fill) begin
                feed_data = 64'd0;
                side_data = 64'd0;
              end
            end
          end
        end
      endcase
    end
  end

  // Framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pos_q   <= 2'd0;
      route_q      <= ROUTE_BYPASS;
      last_index_q <= 9'd0;
      started_q    <= 1'b0;
    end else begin
      if (tone_start) begin
        beat_pos_q   <= 2'd1;
        route_q      <= route_canceller ? ROUTE_CANCELLER : ROUTE_BYPASS;
        last_index_q <= index;
        started_q    <= 1'b1;
      end else begin
        if (advance) begin
          beat_pos_q <= beat_pos_q + 1'b1;
        end
        route_q <= route;
      end
    end
  end

endmodule
