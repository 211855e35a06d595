// ----------------------------------------------------------------------------
// mbist.sv - March C- controller for the coefficient macros
// ----------------------------------------------------------------------------
module mbist #(
  parameter int BANKS = 14
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             store_idle,
  output logic             busy,
  output logic             busy_next,
  output logic             done,
  output logic [BANKS-1:0] fail,
  output logic             access_allow,

  output logic             bist_enable,
  output logic             bist_mem_enable,
  output logic             bist_write_enable,
  output logic             bist_read_enable,
  output logic [8:0]       bist_address,
  output logic             bist_data_even,
  output logic             bist_data_odd,

  output logic             compare_enable,
  output logic             expect_even,
  output logic             expect_odd,
  input  logic [BANKS-1:0] mismatch
);

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The macros forbid any access in the cycle before and the cycle after a
  // change of A_BIST_EN, so each change sits between two quiet cycles.
  typedef enum logic [2:0] {
    IDLE,
    QUIET_BEFORE_ON,
    QUIET_AFTER_ON,
    RUN,
    QUIET_BEFORE_OFF,
    QUIET_AFTER_OFF,
    DRAIN
  } state_t;

  state_t state_q;
  state_t state_next;

  // Position in the test
  logic       background_q;
  logic [2:0] element_q;
  logic [8:0] address_q;
  logic       second_q;

  logic       background_next;
  logic [2:0] element_next;
  logic [8:0] address_next;
  logic       second_next;

  logic start_accept;
  logic test_last;

  assign start_accept = start & store_idle & (state_q == IDLE);

  // March C- elements
  //   0 up (w0)       1 up (r0,w1)     2 up (r1,w0)
  //   3 down (r0,w1)  4 down (r1,w0)   5 down (r0)
  logic two_ops;
  logic downward;
  logic address_last;
  logic element_last;
  logic element_next_down;

  assign two_ops      = (element_q != 3'd0) && (element_q != 3'd5);
  assign downward     = element_q >= 3'd3;
  assign address_last = !two_ops || second_q;
  assign element_last = address_last && (downward ? (address_q == 9'd0) : (address_q == 9'd511));
  assign test_last    = element_last && (element_q == 3'd5) && background_q;

  assign element_next_down = (element_q == 3'd2) || (element_q == 3'd3) || (element_q == 3'd4);

  // Next position
  always_comb begin
    background_next = background_q;
    element_next    = element_q;
    address_next    = address_q;
    second_next     = second_q;
    if (start_accept) begin
      background_next = 1'b0;
      element_next    = 3'd0;
      address_next    = 9'd0;
      second_next     = 1'b0;
    end else if (state_q == RUN) begin
      if (!address_last) begin
        second_next = 1'b1;
      end else if (!element_last) begin
        second_next  = 1'b0;
        address_next = downward ? address_q - 9'd1 : address_q + 9'd1;
      end else begin
        second_next     = 1'b0;
        element_next    = (element_q == 3'd5) ? 3'd0 : element_q + 3'd1;
        background_next = background_q | (element_q == 3'd5);
        address_next    = element_next_down ? 9'd511 : 9'd0;
      end
    end
  end

  // Next state
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:             if (start_accept) state_next = QUIET_BEFORE_ON;
      QUIET_BEFORE_ON:  state_next = QUIET_AFTER_ON;
      QUIET_AFTER_ON:   state_next = RUN;
      RUN:              if (test_last) state_next = QUIET_BEFORE_OFF;
      QUIET_BEFORE_OFF: state_next = QUIET_AFTER_OFF;
      QUIET_AFTER_OFF:  state_next = DRAIN;
      DRAIN:            state_next = IDLE;
      default:          state_next = IDLE;
    endcase
  end

  assign busy_next = state_next != IDLE;

  // Operation of the next cycle
  logic op_write;
  logic op_value;
  logic op_run;

  assign op_write = (element_next == 3'd0) ||
                    (second_next && (element_next != 3'd5));
  assign op_value = ((element_next == 3'd1) || (element_next == 3'd3)) ? second_next :
                    ((element_next == 3'd2) || (element_next == 3'd4)) ? !second_next :
                    1'b0;
  assign op_run   = state_next == RUN;

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic bist_enable_q;
  logic mem_enable_q;
  logic write_enable_q;
  logic read_enable_q;
  logic data_even_q;
  logic data_odd_q;
  logic access_allow_q;
  logic busy_q;
  logic done_q;
  logic [BANKS-1:0] fail_q;

  // Read compare pipeline: issue, capture, compare
  logic read_issued_q;
  logic issued_even_q;
  logic issued_odd_q;
  logic compare_enable_q;
  logic expect_even_q;
  logic expect_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      background_q     <= 1'b0;
      element_q        <= 3'd0;
      address_q        <= 9'd0;
      second_q         <= 1'b0;
      bist_enable_q    <= 1'b0;
      mem_enable_q     <= 1'b0;
      write_enable_q   <= 1'b0;
      read_enable_q    <= 1'b0;
      data_even_q      <= 1'b0;
      data_odd_q       <= 1'b0;
      access_allow_q   <= 1'b1;
      busy_q           <= 1'b0;
      read_issued_q    <= 1'b0;
      issued_even_q    <= 1'b0;
      issued_odd_q     <= 1'b0;
      compare_enable_q <= 1'b0;
      expect_even_q    <= 1'b0;
      expect_odd_q     <= 1'b0;
    end else begin
      state_q          <= state_next;
      background_q     <= background_next;
      element_q        <= element_next;
      address_q        <= address_next;
      second_q         <= second_next;
      bist_enable_q    <= (state_next == QUIET_AFTER_ON) || (state_next == RUN) || (state_next == QUIET_BEFORE_OFF);
      mem_enable_q     <= op_run;
      write_enable_q   <= op_run & op_write;
      read_enable_q    <= op_run & !op_write;
      data_even_q      <= op_value ^ (background_next & !address_next[0]);
      data_odd_q       <= op_value ^ (background_next & address_next[0]);
      access_allow_q   <= (state_next == IDLE) || (state_next == DRAIN);
      busy_q           <= busy_next;
      read_issued_q    <= mem_enable_q & read_enable_q;
      issued_even_q    <= data_even_q;
      issued_odd_q     <= data_odd_q;
      compare_enable_q <= read_issued_q;
      expect_even_q    <= issued_even_q;
      expect_odd_q     <= issued_odd_q;
    end
  end

  // Result, held until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (start_accept) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (state_q != IDLE) begin
      done_q <= state_q == DRAIN;
      fail_q <= fail_q | mismatch;
    end
  end

  // Outputs
  assign busy              = busy_q;
  assign done              = done_q;
  assign fail              = fail_q;
  assign access_allow      = access_allow_q;
  assign bist_enable       = bist_enable_q;
  assign bist_mem_enable   = mem_enable_q;
  assign bist_write_enable = write_enable_q;
  assign bist_read_enable  = read_enable_q;
  assign bist_address      = address_q;
  assign bist_data_even    = data_even_q;
  assign bist_data_odd     = data_odd_q;
  assign compare_enable    = compare_enable_q;
  assign expect_even       = expect_even_q;
  assign expect_odd        = expect_odd_q;

endmodule
