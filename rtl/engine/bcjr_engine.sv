// ============================================================================
// bcjr_engine.sv : sliding-window BCJR partition over one quarter
// ============================================================================
module bcjr_engine
  import bcjr_pkg::*;
#(
  parameter int STATES = 8
) (
  input  logic                clk_core,
  input  logic                rst_core_n,

  // static settings
  input  logic [39:0]         cfg_isi,
  input  logic [3:0]          cfg_bm_shift,
  input  logic                cfg_bnd_enable,
  input  logic                cfg_rail_start,
  input  logic                cfg_rail_end,

  // pass control
  input  logic                ctl_start,
  input  logic                ctl_first,
  input  logic                ctl_step,
  output logic                ctl_busy,

  // steps in, extrinsics out
  input  logic [7:0]          smp_data,
  input  logic [5:0]          pri_llr,
  output logic                ext_valid,
  output logic [5:0]          ext_llr,

  // boundary metrics
  output logic [METRIC_W-1:0] bnd_alpha_out,
  output logic                bnd_alpha_out_valid,
  input  logic [METRIC_W-1:0] bnd_alpha_in,
  input  logic                bnd_alpha_in_valid,
  output logic [METRIC_W-1:0] bnd_beta_out,
  output logic                bnd_beta_out_valid,
  input  logic [METRIC_W-1:0] bnd_beta_in,
  input  logic                bnd_beta_in_valid,

  // test
  // Scan chains are inserted by the flow, which connects these ports.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]          scan_out,
  input  logic                mbist_mode,
  output logic                mbist_done,
  output logic                mbist_fail
);

  localparam int METRICS_W = STATES * METRIC_W;
  localparam int GAMMAS_W  = 2 * STATES * GAMMA_W;
  localparam int TABLE_W   = 2 * STATES * EXP_W;
  localparam int ALPHA_W   = 3 * 64;
  localparam int SLICE_W   = METRICS_W / 3;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // Registers advance once per tick. Reset and BIST open the gate so that a
  // synchronous reset and the memory test reach every register.
  logic clk;
  logic bist_q;

  clock_gate u_clock_gate (
    .clk     (clk_core),
    .en      (ctl_step | ctl_start | ~rst_core_n | bist_q),
    .test_en (scan_en),
    .gclk    (clk)
  );

  // --------------------------------------------------------------------------
  // Settings and BIST mode at the edge
  // --------------------------------------------------------------------------
  // One register per input bit, so that the top's wire ends at a register.
  // The copies load at the pass start, about 120 ticks before the first
  // branch metric reads them.
  localparam int ISI_USED = 8 * ($clog2(STATES) + 1);

  logic [ISI_USED-1:0] isi_q;
  logic [3:0]          bm_shift;
  logic                bnd_enable_q;
  logic                rail_start_q;
  logic                rail_end_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      isi_q        <= '0;
      bm_shift     <= '0;
      bnd_enable_q <= 1'b0;
      rail_start_q <= 1'b0;
      rail_end_q   <= 1'b0;
    end else begin
      isi_q        <= cfg_isi[ISI_USED-1:0];
      bm_shift     <= cfg_bm_shift;
      bnd_enable_q <= cfg_bnd_enable;
      rail_start_q <= cfg_rail_start;
      rail_end_q   <= cfg_rail_end;
    end
  end

  // The BIST copy has no reset. The gate is open through the core reset,
  // under which mbist_mode changes, so the copy follows the pin before the
  // reset ends and alone holds the gate open for the test. A reset value
  // would close the gate at the release and the test would never start.
  always_ff @(posedge clk) begin
    bist_q <= mbist_mode;
  end

  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Window sequencer
  // --------------------------------------------------------------------------
  logic       first_pass;
  logic       capture;
  logic [1:0] capture_lane;
  logic       sample_write;
  logic [6:0] sample_write_addr;
  logic       sample_read;
  logic [6:0] sample_read_addr;
  logic       fwd_read;
  logic [1:0] fwd_lane;
  logic       unit_a_read;
  logic [1:0] unit_a_lane;
  logic       unit_b_read;
  logic [1:0] unit_b_lane;
  logic       fwd_load;
  logic       fwd_en;
  logic       alpha_write;
  logic [6:0] alpha_write_addr;
  logic       alpha_read;
  logic [6:0] alpha_read_addr;
  logic       unit_a_load;
  logic       unit_a_from_end;
  logic       unit_a_from_gamma;
  logic       unit_a_en;
  logic       unit_b_load;
  logic       unit_b_from_end;
  logic       unit_b_en;
  logic       llr_valid;
  logic       llr_from_b;
  logic       send_alpha;
  logic       send_beta;

  window_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .start             (ctl_start & ~bist_q),
    .first             (ctl_first),
    .busy              (ctl_busy),
    .first_pass        (first_pass),
    .capture           (capture),
    .capture_lane      (capture_lane),
    .sample_write      (sample_write),
    .sample_write_addr (sample_write_addr),
    .sample_read       (sample_read),
    .sample_read_addr  (sample_read_addr),
    .fwd_read          (fwd_read),
    .fwd_lane          (fwd_lane),
    .unit_a_read       (unit_a_read),
    .unit_a_lane       (unit_a_lane),
    .unit_b_read       (unit_b_read),
    .unit_b_lane       (unit_b_lane),
    .fwd_load          (fwd_load),
    .fwd_en            (fwd_en),
    .alpha_write       (alpha_write),
    .alpha_write_addr  (alpha_write_addr),
    .alpha_read        (alpha_read),
    .alpha_read_addr   (alpha_read_addr),
    .unit_a_load       (unit_a_load),
    .unit_a_from_end   (unit_a_from_end),
    .unit_a_from_gamma (unit_a_from_gamma),
    .unit_a_en         (unit_a_en),
    .unit_b_load       (unit_b_load),
    .unit_b_from_end   (unit_b_from_end),
    .unit_b_en         (unit_b_en),
    .llr_valid         (llr_valid),
    .llr_from_b        (llr_from_b),
    .ext_valid         (ext_valid),
    .send_alpha        (send_alpha),
    .send_beta         (send_beta)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  logic         bist_read_en;
  logic [6:0]   bist_read_addr;
  logic         bist_write_en;
  logic [6:0]   bist_write_addr;
  logic [63:0]  bist_write_data;
  logic [63:0]  sample_word_read;
  logic [ALPHA_W-1:0] alpha_word_read;

  mbist_2p #(
    .MEMORIES (4)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .mbist_mode (bist_q),
    .read_en    (bist_read_en),
    .read_addr  (bist_read_addr),
    .write_en   (bist_write_en),
    .write_addr (bist_write_addr),
    .write_data (bist_write_data),
    .read_data  ({alpha_word_read, sample_word_read}),
    .done       (mbist_done),
    .fail       (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Sample memory
  // --------------------------------------------------------------------------
  logic [63:0] sample_word_write;

  input_stage u_input (
    .clk     (clk),
    .capture (capture),
    .lane    (capture_lane),
    .sample  (smp_data),
    .prior   (pri_llr),
    .word    (sample_word_write)
  );

  rf_128x64 u_sample_ram (
    .clk             (clk),
    .mbist_mode      (bist_q),
    .read_en         (sample_read),
    .read_addr       (sample_read_addr),
    .write_en        (sample_write),
    .write_addr      (sample_write_addr),
    .write_data      (sample_word_write),
    .bist_read_en    (bist_read_en),
    .bist_read_addr  (bist_read_addr),
    .bist_write_en   (bist_write_en),
    .bist_write_addr (bist_write_addr),
    .bist_write_data (bist_write_data),
    .read_data       (sample_word_read)
  );

  // --------------------------------------------------------------------------
  // Sample readers
  // --------------------------------------------------------------------------
  // Unit A's reader delays its steps by one tick, so that its reads fall in
  // their own phase of the shared read port.
  logic [7:0] fwd_sample;
  logic [5:0] fwd_prior;
  logic [7:0] unit_a_sample;
  logic [5:0] unit_a_prior;
  logic [7:0] unit_b_sample;
  logic [5:0] unit_b_prior;

  sample_reader #(
    .DELAY (0)
  ) u_fwd_reader (
    .clk       (clk),
    .read      (fwd_read),
    .lane      (fwd_lane),
    .read_data (sample_word_read[55:0]),
    .sample    (fwd_sample),
    .prior     (fwd_prior)
  );

  sample_reader #(
    .DELAY (1)
  ) u_unit_a_reader (
    .clk       (clk),
    .read      (unit_a_read),
    .lane      (unit_a_lane),
    .read_data (sample_word_read[55:0]),
    .sample    (unit_a_sample),
    .prior     (unit_a_prior)
  );

  sample_reader #(
    .DELAY (0)
  ) u_unit_b_reader (
    .clk       (clk),
    .read      (unit_b_read),
    .lane      (unit_b_lane),
    .read_data (sample_word_read[55:0]),
    .sample    (unit_b_sample),
    .prior     (unit_b_prior)
  );

  // --------------------------------------------------------------------------
  // Branch metrics
  // --------------------------------------------------------------------------
  logic [TABLE_W-1:0]  y_table;
  logic [GAMMAS_W-1:0] fwd_gamma;
  logic [GAMMAS_W-1:0] unit_a_gamma;
  logic [GAMMAS_W-1:0] unit_b_gamma;

  bm_table #(
    .STATES (STATES)
  ) u_bm_table (
    .clk     (clk),
    .cfg_isi ({cfg_isi[39:ISI_USED], isi_q}),
    .y_table (y_table)
  );

  branch_metric #(
    .STATES (STATES)
  ) u_fwd_bm (
    .clk          (clk),
    .sample       (fwd_sample),
    .prior        (fwd_prior),
    .cfg_bm_shift (bm_shift),
    .y_table      (y_table),
    .gamma        (fwd_gamma)
  );

  branch_metric #(
    .STATES (STATES)
  ) u_unit_a_bm (
    .clk          (clk),
    .sample       (unit_a_sample),
    .prior        (unit_a_prior),
    .cfg_bm_shift (bm_shift),
    .y_table      (y_table),
    .gamma        (unit_a_gamma)
  );

  branch_metric #(
    .STATES (STATES)
  ) u_unit_b_bm (
    .clk          (clk),
    .sample       (unit_b_sample),
    .prior        (unit_b_prior),
    .cfg_bm_shift (bm_shift),
    .y_table      (y_table),
    .gamma        (unit_b_gamma)
  );

  // --------------------------------------------------------------------------
  // Boundary metrics
  // --------------------------------------------------------------------------
  logic [METRICS_W-1:0] alpha_received;
  logic [METRICS_W-1:0] beta_received;
  logic [METRICS_W-1:0] alpha_start;
  logic [METRICS_W-1:0] beta_end;
  logic                 use_alpha;
  logic                 use_beta;

  boundary_receiver #(
    .STATES (STATES)
  ) u_alpha_receiver (
    .clk        (clk),
    .beat       (bnd_alpha_in),
    .beat_valid (bnd_alpha_in_valid),
    .metric     (alpha_received)
  );

  boundary_receiver #(
    .STATES (STATES)
  ) u_beta_receiver (
    .clk        (clk),
    .beat       (bnd_beta_in),
    .beat_valid (bnd_beta_in_valid),
    .metric     (beta_received)
  );

  assign use_alpha   = bnd_enable_q && !rail_start_q && !first_pass;
  assign use_beta    = bnd_enable_q && !rail_end_q;
  assign alpha_start = use_alpha ? alpha_received : '0;
  assign beta_end    = use_beta ? beta_received : '0;

  // --------------------------------------------------------------------------
  // Forward recursion and forward-metric memories
  // --------------------------------------------------------------------------
  logic [METRICS_W-1:0] alpha;
  logic [ALPHA_W-1:0]   alpha_word_write;
  logic [METRICS_W-1:0] alpha_read_metrics;

  acs_recursion #(
    .STATES   (STATES),
    .BACKWARD (0)
  ) u_fwd (
    .clk    (clk),
    .load   (fwd_load),
    .init   (alpha_start),
    .en     (fwd_en),
    .gamma  (fwd_gamma),
    .metric (alpha)
  );

  // one third of the metric word in each macro, upper bits unused at 8 states
  assign alpha_word_write = {{(64 - SLICE_W){1'b0}}, alpha[2*SLICE_W +: SLICE_W],
                             {(64 - SLICE_W){1'b0}}, alpha[SLICE_W +: SLICE_W],
                             {(64 - SLICE_W){1'b0}}, alpha[0 +: SLICE_W]};
  assign alpha_read_metrics = {alpha_word_read[128 +: SLICE_W],
                               alpha_word_read[64 +: SLICE_W],
                               alpha_word_read[0 +: SLICE_W]};

  rf_128x64 u_alpha_ram0 (
    .clk             (clk),
    .mbist_mode      (bist_q),
    .read_en         (alpha_read),
    .read_addr       (alpha_read_addr),
    .write_en        (alpha_write),
    .write_addr      (alpha_write_addr),
    .write_data      (alpha_word_write[0 +: 64]),
    .bist_read_en    (bist_read_en),
    .bist_read_addr  (bist_read_addr),
    .bist_write_en   (bist_write_en),
    .bist_write_addr (bist_write_addr),
    .bist_write_data (bist_write_data),
    .read_data       (alpha_word_read[0 +: 64])
  );

  rf_128x64 u_alpha_ram1 (
    .clk             (clk),
    .mbist_mode      (bist_q),
    .read_en         (alpha_read),
    .read_addr       (alpha_read_addr),
    .write_en        (alpha_write),
    .write_addr      (alpha_write_addr),
    .write_data      (alpha_word_write[64 +: 64]),
    .bist_read_en    (bist_read_en),
    .bist_read_addr  (bist_read_addr),
    .bist_write_en   (bist_write_en),
    .bist_write_addr (bist_write_addr),
    .bist_write_data (bist_write_data),
    .read_data       (alpha_word_read[64 +: 64])
  );

  rf_128x64 u_alpha_ram2 (
    .clk             (clk),
    .mbist_mode      (bist_q),
    .read_en         (alpha_read),
    .read_addr       (alpha_read_addr),
    .write_en        (alpha_write),
    .write_addr      (alpha_write_addr),
    .write_data      (alpha_word_write[128 +: 64]),
    .bist_read_en    (bist_read_en),
    .bist_read_addr  (bist_read_addr),
    .bist_write_en   (bist_write_en),
    .bist_write_addr (bist_write_addr),
    .bist_write_data (bist_write_data),
    .read_data       (alpha_word_read[128 +: 64])
  );

  // --------------------------------------------------------------------------
  // Descending units
  // --------------------------------------------------------------------------
  // u_warm and u_bwd take turns: each runs the warm-up over one window and
  // then continues, without a load, as the backward over the window before
  // it. u_warm warms up the odd windows and u_bwd the even ones.
  logic [METRICS_W-1:0] unit_a_metric;
  logic [METRICS_W-1:0] unit_a_init;
  logic [METRICS_W-1:0] unit_a_first_step;
  logic [METRICS_W-1:0] unit_b_metric;
  logic [METRICS_W-1:0] unit_b_init;

  equal_start #(
    .STATES (STATES)
  ) u_equal_start (
    .gamma  (unit_a_gamma),
    .metric (unit_a_first_step)
  );

  always_comb begin
    if (unit_a_from_gamma) begin
      unit_a_init = unit_a_first_step;
    end else if (unit_a_from_end) begin
      unit_a_init = beta_end;
    end else begin
      unit_a_init = '0;
    end
  end

  assign unit_b_init = unit_b_from_end ? beta_end : '0;

  acs_recursion #(
    .STATES   (STATES),
    .BACKWARD (1)
  ) u_warm (
    .clk    (clk),
    .load   (unit_a_load),
    .init   (unit_a_init),
    .en     (unit_a_en),
    .gamma  (unit_a_gamma),
    .metric (unit_a_metric)
  );

  acs_recursion #(
    .STATES   (STATES),
    .BACKWARD (1)
  ) u_bwd (
    .clk    (clk),
    .load   (unit_b_load),
    .init   (unit_b_init),
    .en     (unit_b_en),
    .gamma  (unit_b_gamma),
    .metric (unit_b_metric)
  );

  // --------------------------------------------------------------------------
  // LLR
  // --------------------------------------------------------------------------
  // Priors wait for the branch metric pipeline of their unit.
  logic [5:0]           unit_a_prior_pipe [BM_LATENCY];
  logic [5:0]           unit_b_prior_pipe [BM_LATENCY];
  logic [GAMMAS_W-1:0]  llr_gamma;
  logic [METRICS_W-1:0] llr_beta;
  logic [5:0]           llr_prior;
  logic                 llr_out_valid;

  always_ff @(posedge clk) begin
    unit_a_prior_pipe[0] <= unit_a_prior;
    unit_b_prior_pipe[0] <= unit_b_prior;
    for (int k = 1; k < BM_LATENCY; k++) begin
      unit_a_prior_pipe[k] <= unit_a_prior_pipe[k-1];
      unit_b_prior_pipe[k] <= unit_b_prior_pipe[k-1];
    end
  end

  assign llr_gamma = llr_from_b ? unit_b_gamma  : unit_a_gamma;
  assign llr_beta  = llr_from_b ? unit_b_metric : unit_a_metric;
  assign llr_prior = llr_from_b ? unit_b_prior_pipe[BM_LATENCY-1] : unit_a_prior_pipe[BM_LATENCY-1];

  llr_unit #(
    .STATES (STATES)
  ) u_llr (
    .clk       (clk),
    .in_valid  (llr_valid),
    .alpha     (alpha_read_metrics),
    .gamma     (llr_gamma),
    .beta      (llr_beta),
    .prior     (llr_prior),
    .out_valid (llr_out_valid),
    .ext       (ext_llr)
  );

  // The checks start once the reset has acted. The top's synchronizer
  // asserts it two or three edges after power-up, and until then the flops
  // hold their power-up values.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!rst_core_n) begin
      checks_on <= 1'b1;
    end
  end

  // ext_valid comes from the sequencer, whose registers are reset. The LLR
  // pipeline has no reset and may carry stale valid bits just after one.
  always @(posedge clk) begin
    if (rst_core_n && checks_on && ext_valid) begin
      assert (llr_out_valid)
        else $error("LLR unit and sequencer disagree on extrinsic timing");
    end
  end

  // --------------------------------------------------------------------------
  // Boundary outputs
  // --------------------------------------------------------------------------
  boundary_sender #(
    .STATES (STATES)
  ) u_alpha_sender (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .load       (send_alpha),
    .metric     (alpha),
    .beat       (bnd_alpha_out),
    .beat_valid (bnd_alpha_out_valid)
  );

  boundary_sender #(
    .STATES (STATES)
  ) u_beta_sender (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .load       (send_beta),
    .metric     (unit_a_metric),
    .beat       (bnd_beta_out),
    .beat_valid (bnd_beta_out_valid)
  );

endmodule
