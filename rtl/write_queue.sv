// ----------------------------------------------------------------------------
// write_queue.sv - coefficient writes held in stream order
// ----------------------------------------------------------------------------
module write_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [8:0]  wr_tone,
  input  logic [5:0]  wr_term,
  input  logic [15:0] wr_data,
  output logic        wr_room,
  output logic [3:0]  level,

  input  logic        tone_mark,
  input  logic [8:0]  mark_tone,
  output logic        rd_ok,
  input  logic        rd_go,

  input  logic        access_allow,
  input  logic        bist_busy_next,
  output logic        idle,

  output logic        write_fire,
  output logic [8:0]  head_tone,
  output logic [5:0]  head_term,
  output logic [15:0] head_data
);

  // Entries, head first
  // ahead counts the marked, unread tones that were marked before the write.
  typedef struct packed {
    logic [8:0]  tone;
    logic [5:0]  term;
    logic [15:0] data;
    logic [1:0]  ahead;
  } entry_t;

  entry_t [DEPTH-1:0] entry_q;
  entry_t [DEPTH-1:0] entry_shifted;
  entry_t [DEPTH-1:0] entry_next;
  logic   [3:0]       level_q;
  logic   [3:0]       level_next;
  logic   [3:0]       fill_index;

  // Marked, unread tones, oldest first
  logic [1:0] mark_valid_q;
  logic [8:0] mark_tone_q    [2];
  logic [1:0] mark_valid_next;
  logic [8:0] mark_tone_next [2];
  logic [1:0] marks_next;

  // Registered outputs
  logic ready_q;
  logic rd_ok_q;
  logic wr_room_q;
  logic idle_q;

  // Transfers of this cycle
  // A read takes the macros, so the head waits for the next free cycle.
  logic push;
  logic mark_pop;

  assign push       = wr_valid & wr_room_q;
  assign mark_pop   = rd_go & mark_valid_q[0];
  assign write_fire = ready_q & access_allow & ~rd_go;

  // Marks after this cycle
  always_comb begin
    mark_valid_next = mark_valid_q;
    mark_tone_next  = mark_tone_q;
    if (mark_pop) begin
      mark_valid_next   = {1'b0, mark_valid_q[1]};
      mark_tone_next[0] = mark_tone_q[1];
    end
    if (tone_mark) begin
      if (!mark_valid_next[0]) begin
        mark_valid_next[0] = 1'b1;
        mark_tone_next[0]  = mark_tone;
      end else begin
        mark_valid_next[1] = 1'b1;
        mark_tone_next[1]  = mark_tone;
      end
    end
  end

  assign marks_next = mark_valid_next[1] ? 2'd2 : {1'b0, mark_valid_next[0]};

  // Entries after this cycle
  // A write taken with a mark in the same cycle counts as behind that tone.
  assign entry_shifted = write_fire ? {entry_t'(0), entry_q[DEPTH-1:1]} : entry_q;
  assign fill_index    = level_q - {3'b000, write_fire};
  assign level_next    = level_q + {3'b000, push} - {3'b000, write_fire};

  always_comb begin
    entry_next = entry_shifted;
    for (int i = 0; i < DEPTH; i++) begin
      if (mark_pop && entry_shifted[i].ahead != 2'd0) begin
        entry_next[i].ahead = entry_shifted[i].ahead - 2'd1;
      end
      if (push && fill_index == 4'(i)) begin
        entry_next[i].tone  = wr_tone;
        entry_next[i].term  = wr_term;
        entry_next[i].data  = wr_data;
        entry_next[i].ahead = marks_next;
      end
    end
  end

  // Head of the next cycle
  // A write behind a marked tone of the same index waits for that tone's read.
  logic head_blocked;
  logic head_behind_first;
  logic head_behind_second;

  assign head_behind_first  = entry_next[0].ahead != 2'd0;
  assign head_behind_second = entry_next[0].ahead == 2'd2;

  assign head_blocked = (head_behind_first  && mark_tone_next[0] == entry_next[0].tone) ||
                        (head_behind_second && mark_tone_next[1] == entry_next[0].tone);

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q           <= '0;
      level_q           <= 4'd0;
      mark_valid_q      <= 2'b00;
      mark_tone_q[0]    <= 9'd0;
      mark_tone_q[1]    <= 9'd0;
      ready_q           <= 1'b0;
      rd_ok_q           <= 1'b0;
      wr_room_q         <= 1'b0;
      idle_q            <= 1'b1;
    end else begin
      entry_q           <= entry_next;
      level_q           <= level_next;
      mark_valid_q      <= mark_valid_next;
      mark_tone_q       <= mark_tone_next;
      ready_q           <= (level_next != 4'd0) & ~head_blocked & ~rd_go & ~bist_busy_next;
      rd_ok_q           <= mark_valid_next[0] & ((level_next == 4'd0) | head_behind_first) & ~bist_busy_next;
      wr_room_q         <= (level_next < 4'(DEPTH)) & ~bist_busy_next;
      idle_q            <= (level_next == 4'd0) & ~bist_busy_next;
    end
  end

  // Outputs
  assign wr_room   = wr_room_q;
  assign level     = level_q;
  assign rd_ok     = rd_ok_q;
  assign idle      = idle_q;
  assign head_tone = entry_q[0].tone;
  assign head_term = entry_q[0].term;
  assign head_data = entry_q[0].data;

endmodule
