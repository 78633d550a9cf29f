// ============================================================================
// pass_ctrl.sv : frames, banks, passes, step enable and lanes
// ============================================================================
module pass_ctrl #(
  parameter int REC_OFFSET  = bcjr_pkg::REC_OFFSET,
  parameter int LLR_LATENCY = bcjr_pkg::LLR_LATENCY
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  // settings copy
  input  logic        copy_valid,
  input  logic [3:0]  set_passes,
  input  logic [3:0]  set_bm_shift,
  input  logic        set_bnd_enable,
  input  logic [39:0] set_isi_i,
  input  logic [39:0] set_isi_q,

  // sample port and filters
  input  logic        smp_valid,
  output logic        smp_ready,
  output logic        smp_accept,
  output logic        smp_first,

  // frame buffer
  input  logic        frame_written,
  output logic        fill_sel,
  output logic        act_sel,
  output logic        prime,
  input  logic        primed,

  // prior port
  input  logic        pri_valid,
  input  logic [23:0] pri_llr,
  output logic        pri_ready,

  // extrinsic port
  output logic        ext_valid,
  output logic [23:0] ext_llr,
  input  logic        ext_ready,

  // engines
  output logic        ctl_start,
  output logic        ctl_first,
  output logic        ctl_step,
  output logic [23:0] eng_pri,
  output logic [39:0] eng_isi_i,
  output logic [39:0] eng_isi_q,
  output logic [3:0]  eng_bm_shift,
  output logic        eng_bnd_enable,
  input  logic [3:0]  eng_busy,
  input  logic [3:0]  eng_ext_valid,
  input  logic [23:0] eng_ext_llr,

  // status
  output logic [15:0] frames_done,
  output logic [31:0] passes_done,
  output logic [3:0]  pass_index,
  output logic        busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int FRAME_BEATS = 8100;
  localparam int QUARTER     = 4050;
  localparam int EXT_FIRST   = 192 + REC_OFFSET + LLR_LATENCY;
  localparam int PASS_TICKS  = EXT_FIRST + QUARTER;

  // Prior skid entries. Two cover the loop from pri_ready through the port
  // register to the tick that uses the prior.
  localparam int PRI_DEPTH   = 2;

  // Extrinsic places, the output register included. A place is reserved by
  // the tick that will fill it and freed one cycle after the port takes its
  // beat, four cycles later at best, so four keep the step enable up. The
  // fifth lets one cycle of ext_ready low cost one cycle, not two.
  localparam int EXT_DEPTH   = 5;
  localparam int EXT_STORE   = EXT_DEPTH - 1;

  // Read by the reference model for the pass cycle count: cycles from a
  // prior's transfer to its tick, and from the last tick to its transfer.
  /* verilator lint_off UNUSEDPARAM */
  localparam int PRI_TO_TICK = 2;
  localparam int TICK_TO_EXT = 2;
  /* verilator lint_on UNUSEDPARAM */

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    PRIME = 2'd1,
    RUN   = 2'd2
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  state_t      state;
  logic [12:0] ticks;
  logic [3:0]  pass_last;
  logic [1:0]  bank_full;
  logic        next_sel;
  logic [3:0]  busy_q;
  logic        start_now;
  logic        pass_end;
  logic        frame_release;
  logic        prior_due;
  logic        ext_due;
  logic        step_next;
  logic        tick_ext;

  logic [3:0]  bank_passes   [2];
  logic [3:0]  bank_bm_shift [2];
  logic        bank_bnd      [2];
  logic [39:0] bank_isi_i    [2];
  logic [39:0] bank_isi_q    [2];

  logic        smp_valid_q;
  logic        smp_seen_q;
  logic        smp_ready_q;
  logic [12:0] smp_count;
  logic        fill_move;

  logic        pri_valid_q;
  logic        pri_seen_q;
  logic        pri_ready_q;
  logic [23:0] pri_llr_q;
  logic        pri_arrive;
  logic [12:0] pri_taken;
  logic        prior_phase;
  logic [23:0] pri_mem [PRI_DEPTH];
  logic [$clog2(PRI_DEPTH)-1:0] pri_wr;
  logic [$clog2(PRI_DEPTH)-1:0] pri_rd;
  logic [$clog2(PRI_DEPTH+1)-1:0] pri_count;
  logic [$clog2(PRI_DEPTH+1)-1:0] pri_count_next;
  logic        pri_head_valid;
  logic [23:0] pri_head;
  logic        pri_pop;
  logic        pri_push;
  logic        pri_pop_mem;

  logic        lane_valid_q;
  logic [23:0] lane_q;
  logic [23:0] ext_mem [EXT_STORE];
  logic [$clog2(EXT_STORE)-1:0] ext_wr;
  logic [$clog2(EXT_STORE)-1:0] ext_rd;
  logic [$clog2(EXT_STORE+1)-1:0] ext_count;
  logic        out_valid_q;
  logic [23:0] out_q;
  logic        ext_taken;
  logic        ext_taken_q;
  logic        out_load;
  logic        ext_push;
  logic        ext_pop_mem;
  logic [$clog2(EXT_DEPTH+1)-1:0] ext_credit;
  logic        ext_credit_ok;

  // ==========================================================================
  // Sample port and fill bank
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_seen_q  <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_seen_q  <= smp_ready;
    end
  end

  assign smp_accept = smp_valid_q & smp_seen_q;
  assign smp_first  = smp_accept & (smp_count == '0);
  assign fill_move  = bank_full[fill_sel] & ~bank_full[~fill_sel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_count <= '0;
      fill_sel  <= 1'b0;
    end else if (fill_move) begin
      smp_count <= '0;
      fill_sel  <= ~fill_sel;
    end else begin
      smp_count <= smp_count + {12'd0, smp_accept};
    end
  end

  // A beat may still be on its way in the cycle that ready is decided, so
  // the count includes the ready that is up now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready_q <= 1'b0;
    end else begin
      smp_ready_q <= copy_valid && !bist_mode && !bank_full[fill_sel] && !fill_move &&
                     (32'(smp_count) + 32'(smp_accept) + 32'(smp_ready_q) < FRAME_BEATS);
    end
  end

  assign smp_ready = smp_ready_q & rst_n;

  // settings of the frame, latched with its first sample
  always_ff @(posedge clk) begin
    if (smp_first) begin
      bank_passes[fill_sel]   <= set_passes;
      bank_bm_shift[fill_sel] <= set_bm_shift;
      bank_bnd[fill_sel]      <= set_bnd_enable;
      bank_isi_i[fill_sel]    <= set_isi_i;
      bank_isi_q[fill_sel]    <= set_isi_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
    end else begin
      if (frame_written) begin
        bank_full[fill_sel] <= 1'b1;
      end
      if (frame_release) begin
        bank_full[act_sel] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pass sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= eng_busy;
    end
  end

  assign start_now     = (state == PRIME) && primed && !prime && (busy_q == '0);
  assign pass_end      = (state == RUN) && ctl_step && (ticks == 13'(PASS_TICKS));
  assign frame_release = pass_end && (pass_index == pass_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      prime       <= 1'b0;
      ctl_start   <= 1'b0;
      ctl_first   <= 1'b0;
      act_sel     <= 1'b0;
      next_sel    <= 1'b0;
      pass_index  <= '0;
      pass_last   <= '0;
      ticks       <= '0;
    end else begin
      prime     <= 1'b0;
      ctl_start <= 1'b0;
      case (state)
        IDLE: begin
          if (!bist_mode && bank_full[next_sel]) begin
            state      <= PRIME;
            prime      <= 1'b1;
            act_sel    <= next_sel;
            pass_index <= '0;
            pass_last  <= (bank_passes[next_sel] == '0) ? '0 : bank_passes[next_sel] - 1'b1;
          end
        end
        PRIME: begin
          if (start_now) begin
            state     <= RUN;
            ctl_start <= 1'b1;
            ctl_first <= (pass_index == '0);
            ticks     <= '0;
          end
        end
        RUN: begin
          if (step_next) begin
            ticks <= ticks + 1'b1;
          end
          if (pass_end) begin
            if (frame_release) begin
              state      <= IDLE;
              next_sel   <= ~next_sel;
              pass_index <= '0;
            end else begin
              state      <= PRIME;
              prime      <= 1'b1;
              pass_index <= pass_index + 1'b1;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // engine settings, static through the passes of a frame
  always_ff @(posedge clk) begin
    if (state == IDLE && !bist_mode && bank_full[next_sel]) begin
      eng_isi_i      <= bank_isi_i[next_sel];
      eng_isi_q      <= bank_isi_q[next_sel];
      eng_bm_shift   <= bank_bm_shift[next_sel];
      eng_bnd_enable <= bank_bnd[next_sel];
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_done <= '0;
      frames_done <= '0;
    end else begin
      passes_done <= passes_done + {31'd0, pass_end};
      frames_done <= frames_done + {15'd0, frame_release};
    end
  end

  assign busy = (state != IDLE);

  // ==========================================================================
  // Step enable
  // ==========================================================================
  assign prior_due = (pass_index != '0) && (ticks < 13'(QUARTER));
  assign ext_due   = (ticks >= 13'(EXT_FIRST));

  assign step_next = (state == RUN) && (ticks < 13'(PASS_TICKS)) &&
                     (!prior_due || pri_head_valid) &&
                     (!ext_due || ext_credit_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_step <= 1'b0;
      tick_ext <= 1'b0;
    end else begin
      ctl_step <= step_next;
      tick_ext <= step_next && ext_due;
    end
  end

  // prior lanes, presented for the tick
  always_ff @(posedge clk) begin
    if (step_next) begin
      eng_pri <= prior_due ? pri_head : '0;
    end
  end

  // ==========================================================================
  // Prior port and skid
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pri_valid_q <= 1'b0;
      pri_seen_q  <= 1'b0;
    end else begin
      pri_valid_q <= pri_valid;
      pri_seen_q  <= pri_ready;
    end
  end

  always_ff @(posedge clk) begin
    pri_llr_q <= pri_llr;
  end

  assign pri_arrive     = pri_valid_q & pri_seen_q;
  assign pri_head_valid = (pri_count != '0) || pri_arrive;
  assign pri_head       = (pri_count != '0) ? pri_mem[pri_rd] : pri_llr_q;
  assign pri_pop        = step_next && prior_due;
  assign pri_pop_mem    = pri_pop && (pri_count != '0);
  assign pri_push       = pri_arrive && !(pri_pop && (pri_count == '0));
  assign pri_count_next = pri_count + pri_push - pri_pop_mem;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pri_wr    <= '0;
      pri_rd    <= '0;
      pri_count <= '0;
    end else begin
      if (pri_push) begin
        pri_wr <= pri_wr + 1'b1;
      end
      if (pri_pop_mem) begin
        pri_rd <= pri_rd + 1'b1;
      end
      pri_count <= pri_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pri_push) begin
      pri_mem[pri_wr] <= pri_llr_q;
    end
  end

  // Priors are taken from the start cycle of a pass with priors until 4,050
  // have arrived, so pri_ready stays low through the drain.
  assign prior_phase = (pass_index != '0) && ((state == RUN) || start_now);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_end) begin
      pri_taken <= '0;
    end else begin
      pri_taken <= pri_taken + {12'd0, pri_arrive};
    end
  end

  // The beat that the present ready may bring is counted, as is the one
  // that the next ready may bring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pri_ready_q <= 1'b0;
    end else begin
      pri_ready_q <= !bist_mode && prior_phase &&
                     (32'(pri_taken) + 32'(pri_arrive) + 32'(pri_ready_q) < QUARTER) &&
                     (32'(pri_count_next) + 32'(pri_ready_q) + 1 <= PRI_DEPTH);
    end
  end

  assign pri_ready = pri_ready_q & rst_n;

  // ==========================================================================
  // Extrinsic lanes and skid
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= ctl_step & eng_ext_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_step && eng_ext_valid[0]) begin
      lane_q <= eng_ext_llr;
    end
  end

  assign ext_taken   = ext_valid & ext_ready;
  assign out_load    = !out_valid_q || ext_taken;
  assign ext_pop_mem = out_load && (ext_count != '0);
  assign ext_push    = lane_valid_q && !(out_load && (ext_count == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= (ext_count != '0) || lane_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_q <= (ext_count != '0) ? ext_mem[ext_rd] : lane_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_wr    <= '0;
      ext_rd    <= '0;
      ext_count <= '0;
    end else begin
      if (ext_push) begin
        ext_wr <= (32'(ext_wr) == EXT_STORE - 1) ? '0 : ext_wr + 1'b1;
      end
      if (ext_pop_mem) begin
        ext_rd <= (32'(ext_rd) == EXT_STORE - 1) ? '0 : ext_rd + 1'b1;
      end
      ext_count <= ext_count + ext_push - ext_pop_mem;
    end
  end

  always_ff @(posedge clk) begin
    if (ext_push) begin
      ext_mem[ext_wr] <= lane_q;
    end
  end

  assign ext_valid = out_valid_q & rst_n;
  assign ext_llr   = out_q;

  // places for extrinsics, reserved by a tick and freed by a transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_taken_q <= 1'b0;
      ext_credit  <= ($clog2(EXT_DEPTH+1))'(EXT_DEPTH);
    end else begin
      ext_taken_q <= ext_taken;
      ext_credit  <= ext_credit + ext_taken_q - (step_next && ext_due);
    end
  end

  assign ext_credit_ok = (ext_credit != '0) || ext_taken_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The checks start once the reset has acted. The synchronizer asserts it
  // two or three edges after power-up, and until then the flops hold their
  // power-up values.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(pri_push && !pri_pop_mem && 32'(pri_count) == PRI_DEPTH))
        else $error("pass_ctrl: prior skid overflow");
      assert (!(pri_pop && !pri_head_valid))
        else $error("pass_ctrl: prior skid underflow");
      assert (pri_taken <= 13'(QUARTER))
        else $error("pass_ctrl: more than one quarter of priors in a pass");
      assert (!(ext_push && !ext_pop_mem && 32'(ext_count) == EXT_STORE))
        else $error("pass_ctrl: extrinsic skid overflow");
      assert (!(ext_taken_q && 32'(ext_credit) == EXT_DEPTH))
        else $error("pass_ctrl: extrinsic place freed twice");
      assert (!(ctl_step && (eng_ext_valid != {4{tick_ext}})))
        else $error("pass_ctrl: engine extrinsic off the schedule");
      assert (!(ctl_step && ctl_start))
        else $error("pass_ctrl: start and step together");
      assert (!(smp_accept && (bank_full[fill_sel] || smp_count >= 13'(FRAME_BEATS))))
        else $error("pass_ctrl: sample beyond the frame");
      assert (!(frame_written && bank_full[fill_sel]))
        else $error("pass_ctrl: frame written into a full bank");
      assert (!(busy && !bank_full[act_sel]))
        else $error("pass_ctrl: pass over a bank that is not full");
    end
  end

endmodule
