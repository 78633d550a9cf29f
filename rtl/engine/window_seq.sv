// ============================================================================
// window_seq.sv : window schedule of one pass
// ============================================================================
module window_seq
  import bcjr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       first,

  output logic       busy,
  output logic       first_pass,

  // input stage and sample memory write port
  output logic       capture,
  output logic [1:0] capture_lane,
  output logic       sample_write,
  output logic [6:0] sample_write_addr,

  // sample memory read port and its three readers
  output logic       sample_read,
  output logic [6:0] sample_read_addr,
  output logic       fwd_read,
  output logic [1:0] fwd_lane,
  output logic       unit_a_read,
  output logic [1:0] unit_a_lane,
  output logic       unit_b_read,
  output logic [1:0] unit_b_lane,

  // forward recursion and forward-metric memory
  output logic       fwd_load,
  output logic       fwd_en,
  output logic       alpha_write,
  output logic [6:0] alpha_write_addr,
  output logic       alpha_read,
  output logic [6:0] alpha_read_addr,

  // descending units
  output logic       unit_a_load,
  output logic       unit_a_from_end,
  output logic       unit_a_from_gamma,
  output logic       unit_a_en,
  output logic       unit_b_load,
  output logic       unit_b_from_end,
  output logic       unit_b_en,

  // LLR and extrinsic
  output logic       llr_valid,
  output logic       llr_from_b,
  output logic       ext_valid,

  // boundary metrics
  output logic       send_alpha,
  output logic       send_beta
);

  // --------------------------------------------------------------------------
  // Schedule constants
  // --------------------------------------------------------------------------
  localparam int TICK_W      = 13;
  localparam int STEPS       = 4050;
  localparam int WINDOW      = 64;
  localparam int LAST_WINDOW = 63;
  localparam int LAST_LENGTH = 18;

  // Warm-up and backward of slot s start in tick 64 s + REC_OFFSET (bcjr_pkg).

  // The forward runs two ticks ahead of the warm-up and backward. The backward
  // then reads each forward metric two ticks after it is written, and the
  // forward read phase differs from those of both descending units.
  localparam int FWD_FIRST   = 2 * WINDOW + REC_OFFSET - 2;

  // Read lead: one tick of memory, one of word capture, the branch metric
  // pipeline and the reader's phase delay (one stage in unit A's reader only).
  // The three readers then use three phases of the read port, and the reads
  // of unit A's short last warm-up, which move by two ticks, use the fourth.
  localparam int LEAD_FWD    = BM_LATENCY + 2;
  localparam int LEAD_A      = BM_LATENCY + 3;
  localparam int LEAD_B      = BM_LATENCY + 2;

  localparam int BETA_READY  = 4 * WINDOW + REC_OFFSET;
  localparam int ALPHA_READY = FWD_FIRST + STEPS;
  localparam int LAST_TICK   = 66 * WINDOW + REC_OFFSET + LAST_LENGTH - 1 + LLR_LATENCY;

  // --------------------------------------------------------------------------
  // Schedule positions
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic        warm;
    logic [5:0]  window;
    logic        window_start;
    logic        word_start;
    logic [11:0] step;
  } position_t;

  function automatic position_t forward_at(input logic [TICK_W-1:0] tick);
    logic [TICK_W-1:0] offset;
    position_t         position;
    offset                = tick - TICK_W'(FWD_FIRST);
    position.valid        = (tick >= TICK_W'(FWD_FIRST)) && (offset < TICK_W'(STEPS));
    position.warm         = 1'b0;
    position.window       = offset[11:6];
    position.window_start = offset[5:0] == 6'd0;
    position.word_start   = offset[1:0] == 2'd0;
    position.step         = offset[11:0];
    return position;
  endfunction

  // Unit A warms up in even slots and runs backward in odd slots, unit B the
  // other way round (parity 1). Backward-only asks for whichever unit runs
  // backward in that slot.
  function automatic position_t descending_at(
    input logic [TICK_W-1:0] tick,
    input logic              backward_only,
    input logic              parity
  );
    logic [TICK_W-1:0] offset;
    logic [6:0]        slot;
    logic [5:0]        index;
    logic              warm;
    logic [6:0]        window;
    logic              in_range;
    logic              last;
    logic [5:0]        length_minus_one;
    logic [5:0]        step_in_window;
    position_t         position;

    offset           = tick - TICK_W'(REC_OFFSET);
    slot             = offset[12:6];
    index            = offset[5:0];
    warm             = !backward_only && (slot[0] == parity);
    window           = warm ? slot - 7'd1 : slot - 7'd3;
    in_range         = warm ? (slot >= 7'd2 && slot <= 7'd64) : (slot >= 7'd3 && slot <= 7'd66);
    last             = window == 7'(LAST_WINDOW);
    length_minus_one = last ? 6'(LAST_LENGTH - 1) : 6'(WINDOW - 1);
    step_in_window   = length_minus_one - index;

    position.valid        = (tick >= TICK_W'(REC_OFFSET)) && in_range && (index <= length_minus_one);
    position.warm         = warm;
    position.window       = window[5:0];
    position.window_start = index == 6'd0;
    position.word_start   = (index == 6'd0) || (step_in_window[1:0] == 2'd3);
    position.step         = {window[5:0], step_in_window};
    return position;
  endfunction

  // Windows alternate between the two halves of the memory, and every other
  // window of a half runs its addresses downward. A word is then rewritten
  // 63 ticks after the backward has read it.
  function automatic logic [6:0] alpha_addr(input logic [7:0] step);
    return {step[6], step[7] ? ~step[5:0] : step[5:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------
  logic              active;
  logic [TICK_W-1:0] tick;
  logic [TICK_W-1:0] next_tick;

  assign next_tick = tick + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      tick       <= '0;
      first_pass <= 1'b0;
    end else if (start) begin
      active     <= 1'b1;
      tick       <= '0;
      first_pass <= first;
    end else if (active) begin
      active     <= tick != TICK_W'(LAST_TICK);
      tick       <= next_tick;
    end
  end

  assign busy = active;

  // --------------------------------------------------------------------------
  // Input stage and sample memory write
  // --------------------------------------------------------------------------
  // Step n is captured in tick n, and a complete word is written in the tick
  // after its fourth step (or after step 4049 for the short last word).
  assign capture      = active && (tick < TICK_W'(STEPS));
  assign capture_lane = tick[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sample_write <= 1'b0;
    end else begin
      sample_write <= capture && (tick[1:0] == 2'd3 || tick == TICK_W'(STEPS - 1));
    end
  end

  always_ff @(posedge clk) begin
    sample_write_addr <= {1'b0, tick[7:2]};
  end

  // --------------------------------------------------------------------------
  // Positions of the next tick
  // --------------------------------------------------------------------------
  // Each use reads only the fields it needs.
  // verilator lint_off UNUSEDSIGNAL
  position_t fwd_now;
  position_t fwd_ahead;
  position_t unit_a_now;
  position_t unit_a_next;
  position_t unit_a_ahead;
  position_t unit_b_now;
  position_t unit_b_next;
  position_t unit_b_ahead;
  position_t backward_next;
  // verilator lint_on UNUSEDSIGNAL

  assign fwd_now       = forward_at(next_tick);
  assign fwd_ahead     = forward_at(next_tick + TICK_W'(LEAD_FWD));
  assign unit_a_now    = descending_at(next_tick, 1'b0, 1'b0);
  assign unit_a_next   = descending_at(next_tick + 1'b1, 1'b0, 1'b0);
  assign unit_a_ahead  = descending_at(next_tick + TICK_W'(LEAD_A), 1'b0, 1'b0);
  assign unit_b_now    = descending_at(next_tick, 1'b0, 1'b1);
  assign unit_b_next   = descending_at(next_tick + 1'b1, 1'b0, 1'b1);
  assign unit_b_ahead  = descending_at(next_tick + TICK_W'(LEAD_B), 1'b0, 1'b1);
  assign backward_next = descending_at(next_tick + 1'b1, 1'b1, 1'b0);

  // --------------------------------------------------------------------------
  // Sample memory read
  // --------------------------------------------------------------------------
  logic fwd_read_next;
  logic unit_a_read_next;
  logic unit_b_read_next;

  assign fwd_read_next    = active && fwd_ahead.valid && fwd_ahead.word_start;
  assign unit_a_read_next = active && unit_a_ahead.valid && unit_a_ahead.word_start;
  assign unit_b_read_next = active && unit_b_ahead.valid && unit_b_ahead.word_start;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fwd_read    <= 1'b0;
      unit_a_read <= 1'b0;
      unit_b_read <= 1'b0;
      sample_read <= 1'b0;
    end else begin
      fwd_read    <= fwd_read_next;
      unit_a_read <= unit_a_read_next;
      unit_b_read <= unit_b_read_next;
      sample_read <= fwd_read_next || unit_a_read_next || unit_b_read_next;
    end
  end

  always_ff @(posedge clk) begin
    fwd_lane    <= fwd_ahead.step[1:0];
    unit_a_lane <= unit_a_ahead.step[1:0];
    unit_b_lane <= unit_b_ahead.step[1:0];
    if (fwd_read_next) begin
      sample_read_addr <= {1'b0, fwd_ahead.step[7:2]};
    end else if (unit_a_read_next) begin
      sample_read_addr <= {1'b0, unit_a_ahead.step[7:2]};
    end else begin
      sample_read_addr <= {1'b0, unit_b_ahead.step[7:2]};
    end
  end

  // --------------------------------------------------------------------------
  // Forward recursion
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fwd_load    <= 1'b0;
      fwd_en      <= 1'b0;
      alpha_write <= 1'b0;
    end else begin
      fwd_load    <= active && (next_tick == TICK_W'(FWD_FIRST - 1));
      fwd_en      <= active && fwd_now.valid;
      alpha_write <= active && fwd_now.valid;
    end
  end

  always_ff @(posedge clk) begin
    alpha_write_addr <= alpha_addr(fwd_now.step[7:0]);
  end

  // --------------------------------------------------------------------------
  // Descending units
  // --------------------------------------------------------------------------
  // A warm-up from equal metrics is loaded in the last tick of the unit's
  // previous backward, whose final step is not used. The backward over
  // window 0 is the exception: its final step gives beta_0, so the warm-up
  // over window 3 that follows it loads its first step instead.
  logic unit_a_warm_start;
  logic unit_a_gamma_start;
  logic unit_a_end_start;
  logic unit_b_warm_start;
  logic unit_b_end_start;

  assign unit_a_warm_start  = unit_a_next.valid && unit_a_next.warm && unit_a_next.window_start &&
                              unit_a_next.window != 6'd3;
  assign unit_a_gamma_start = unit_a_now.valid && unit_a_now.warm && unit_a_now.window_start &&
                              unit_a_now.window == 6'd3;
  assign unit_a_end_start   = unit_a_warm_start && unit_a_next.window == 6'(LAST_WINDOW);
  assign unit_b_warm_start  = unit_b_next.valid && unit_b_next.warm && unit_b_next.window_start;
  assign unit_b_end_start   = unit_b_next.valid && !unit_b_next.warm && unit_b_next.window_start &&
                              unit_b_next.window == 6'(LAST_WINDOW);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      unit_a_load       <= 1'b0;
      unit_a_from_end   <= 1'b0;
      unit_a_from_gamma <= 1'b0;
      unit_a_en         <= 1'b0;
      unit_b_load       <= 1'b0;
      unit_b_from_end   <= 1'b0;
      unit_b_en         <= 1'b0;
    end else begin
      unit_a_load       <= active && (unit_a_warm_start || unit_a_gamma_start);
      unit_a_from_end   <= unit_a_end_start;
      unit_a_from_gamma <= unit_a_gamma_start;
      unit_a_en         <= active && unit_a_now.valid;
      unit_b_load       <= active && (unit_b_warm_start || unit_b_end_start);
      unit_b_from_end   <= unit_b_end_start;
      unit_b_en         <= active && unit_b_now.valid;
    end
  end

  // --------------------------------------------------------------------------
  // LLR, forward-metric read and extrinsic
  // --------------------------------------------------------------------------
  // The forward metric of a step is read one tick before the LLR takes it.
  logic [LLR_LATENCY-1:0] llr_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      llr_valid  <= 1'b0;
      llr_from_b <= 1'b0;
      alpha_read <= 1'b0;
      llr_pipe   <= '0;
    end else begin
      llr_valid  <= active && ((unit_a_now.valid && !unit_a_now.warm) ||
                               (unit_b_now.valid && !unit_b_now.warm));
      llr_from_b <= unit_b_now.valid && !unit_b_now.warm;
      alpha_read <= active && backward_next.valid;
      llr_pipe   <= {llr_pipe[LLR_LATENCY-2:0], llr_valid};
    end
  end

  always_ff @(posedge clk) begin
    alpha_read_addr <= alpha_addr(backward_next.step[7:0]);
  end

  assign ext_valid = llr_pipe[LLR_LATENCY-1];

  // --------------------------------------------------------------------------
  // Boundary metrics
  // --------------------------------------------------------------------------
  // beta_0 sits in unit A once the backward over window 0 has ended, and
  // alpha_4050 in the forward recursion after its last step.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      send_alpha <= 1'b0;
      send_beta  <= 1'b0;
    end else begin
      send_alpha <= active && (next_tick == TICK_W'(ALPHA_READY));
      send_beta  <= active && (next_tick == TICK_W'(BETA_READY));
    end
  end

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------
  // Every forward-metric word must be written, then read once by the
  // backward, before it is written again.
  logic [127:0] alpha_unread;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      alpha_unread <= '0;
    end else begin
      if (alpha_read) begin
        alpha_unread[alpha_read_addr] <= 1'b0;
      end
      if (alpha_write) begin
        alpha_unread[alpha_write_addr] <= 1'b1;
      end
    end
  end

  // The checks start once the reset has acted. The top's synchronizer
  // asserts it two or three edges after power-up, and until then the flops
  // hold their power-up values.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_on && !start) begin
      if (alpha_write) begin
        assert (!alpha_unread[alpha_write_addr])
          else $error("forward metric word %0d overwritten before it was read", alpha_write_addr);
      end
      if (alpha_read) begin
        assert (alpha_unread[alpha_read_addr])
          else $error("forward metric word %0d read before it was written", alpha_read_addr);
      end
      if (alpha_read && alpha_write) begin
        assert (alpha_read_addr != alpha_write_addr)
          else $error("forward metric word %0d read and written in one tick", alpha_read_addr);
      end
      if (active && tick == TICK_W'(LAST_TICK)) begin
        assert (alpha_unread == '0)
          else $error("forward metric words left unread at the end of the pass");
      end
      assert (!(fwd_read && unit_a_read) && !(fwd_read && unit_b_read) && !(unit_a_read && unit_b_read))
        else $error("sample memory read port requested twice");
      if (sample_read && sample_write) begin
        assert (sample_read_addr != sample_write_addr)
          else $error("sample memory word %0d read and written in one tick", sample_read_addr);
      end
      assert (REC_OFFSET >= BM_LATENCY + 4 && REC_OFFSET <= BM_LATENCY + 9)
        else $error("REC_OFFSET outside the range of the sample memory schedule");
    end
  end

endmodule
