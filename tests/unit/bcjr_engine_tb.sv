// ============================================================================
// bcjr_engine_tb.sv : two engines of one rail against the model vectors
// ============================================================================
`timescale 1ns/1ps

module bcjr_engine_tb;

  import bcjr_pkg::*;

  parameter int STATES = 8;  // the design's trellis size, as the model vectors were made

  localparam int STEPS      = 4050;
  localparam int MAX_PASSES = 8;
  localparam int ENGINES    = 2;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string case_dir;
  int    rail;
  int    stall_percent;
  int    seed;
  int    reset_pass;
  int    reset_tick;

  initial begin
    if (!$value$plusargs("reset_pass=%d", reset_pass)) begin
      reset_pass = -1;
    end
    if (!$value$plusargs("reset_tick=%d", reset_tick)) begin
      reset_tick = 1000;
    end
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/multipass";
    end
    if (!$value$plusargs("rail=%d", rail)) begin
      rail = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // --------------------------------------------------------------------------
  // Clock and engines
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;

  always #0.588 clk = ~clk;

  logic [39:0]         cfg_isi;
  logic [3:0]          cfg_bm_shift;
  logic                cfg_bnd_enable;
  logic                ctl_start;
  logic                ctl_first;
  logic                ctl_step;
  logic                busy      [ENGINES];
  logic [7:0]          smp_data  [ENGINES];
  logic [5:0]          pri_llr   [ENGINES];
  logic                ext_valid [ENGINES];
  logic [5:0]          ext_llr   [ENGINES];
  logic [METRIC_W-1:0] alpha_out [ENGINES];
  logic                alpha_out_valid [ENGINES];
  logic [METRIC_W-1:0] beta_out  [ENGINES];
  logic                beta_out_valid  [ENGINES];
  logic [3:0]          scan_out  [ENGINES];
  logic                mbist_done [ENGINES];
  logic                mbist_fail [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    bcjr_engine #(
      .STATES (STATES)
    ) dut (
      .clk_core            (clk),
      .rst_core_n          (rst_n),
      .cfg_isi             (cfg_isi),
      .cfg_bm_shift        (cfg_bm_shift),
      .cfg_bnd_enable      (cfg_bnd_enable),
      .cfg_rail_start      (e == 0),
      .cfg_rail_end        (e == 1),
      .ctl_start           (ctl_start),
      .ctl_first           (ctl_first),
      .ctl_step            (ctl_step),
      .ctl_busy            (busy[e]),
      .smp_data            (smp_data[e]),
      .pri_llr             (pri_llr[e]),
      .ext_valid           (ext_valid[e]),
      .ext_llr             (ext_llr[e]),
      .bnd_alpha_out       (alpha_out[e]),
      .bnd_alpha_out_valid (alpha_out_valid[e]),
      .bnd_alpha_in        (e == 1 ? alpha_out[0] : '0),
      .bnd_alpha_in_valid  (e == 1 ? alpha_out_valid[0] : 1'b0),
      .bnd_beta_out        (beta_out[e]),
      .bnd_beta_out_valid  (beta_out_valid[e]),
      .bnd_beta_in         (e == 0 ? beta_out[1] : '0),
      .bnd_beta_in_valid   (e == 0 ? beta_out_valid[1] : 1'b0),
      .scan_mode           (1'b0),
      .scan_en             (1'b0),
      .scan_in             (4'd0),
      .scan_out            (scan_out[e]),
      .mbist_mode          (1'b0),
      .mbist_done          (mbist_done[e]),
      .mbist_fail          (mbist_fail[e])
    );
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [47:0]         cfg_vec   [ENGINES][MAX_PASSES];
  logic [7:0]          smp_vec   [ENGINES][MAX_PASSES*STEPS];
  logic [7:0]          pri_vec   [ENGINES][MAX_PASSES*STEPS];
  logic [7:0]          ext_vec   [ENGINES][MAX_PASSES*STEPS];
  logic [METRIC_W-1:0] alpha_vec [ENGINES][MAX_PASSES*STATES];
  logic [METRIC_W-1:0] beta_vec  [ENGINES][MAX_PASSES*STATES];
  int                  passes;

  task automatic load_vectors();
    logic [47:0]         cfg_file   [MAX_PASSES];
    logic [7:0]          step_file  [MAX_PASSES*STEPS];
    logic [METRIC_W-1:0] metric_file [MAX_PASSES*STATES];
    for (int e = 0; e < ENGINES; e++) begin
      int engine;
      engine = 2 * rail + e;
      for (int p = 0; p < MAX_PASSES; p++) begin
        cfg_file[p] = '1;
      end
      $readmemh($sformatf("%s/engine%0d_cfg.hex", case_dir, engine), cfg_file);
      cfg_vec[e] = cfg_file;
      $readmemh($sformatf("%s/engine%0d_smp.hex", case_dir, engine), step_file);
      smp_vec[e] = step_file;
      $readmemh($sformatf("%s/engine%0d_pri.hex", case_dir, engine), step_file);
      pri_vec[e] = step_file;
      $readmemh($sformatf("%s/engine%0d_ext.hex", case_dir, engine), step_file);
      ext_vec[e] = step_file;
      $readmemh($sformatf("%s/engine%0d_bnd_alpha_out.hex", case_dir, engine), metric_file);
      alpha_vec[e] = metric_file;
      $readmemh($sformatf("%s/engine%0d_bnd_beta_out.hex", case_dir, engine), metric_file);
      beta_vec[e] = metric_file;
    end
    passes = 0;
    while (passes < MAX_PASSES && cfg_vec[0][passes][47] == 1'b0) begin
      passes++;
    end
    if (passes == 0) begin
      $display("BENCH FAIL no vectors in %s", case_dir);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge, away from the engines' gated clock.
  int pass_index;
  int tick;
  int errors;
  int ext_count   [ENGINES];
  int alpha_count [ENGINES];
  int beta_count  [ENGINES];
  int last_ext_tick;
  int start_cycle;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs of step n are held through tick n
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (tick < STEPS) begin
        smp_data[e] = smp_vec[e][pass_index*STEPS + tick];
        pri_llr[e]  = pri_vec[e][pass_index*STEPS + tick][5:0];
      end else begin
        smp_data[e] = 8'd0;
        pri_llr[e]  = 6'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (ctl_start) begin
      tick <= 0;
    end else if (ctl_step) begin
      tick <= tick + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Output checks, sampled at the end of every tick
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && ctl_step) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (ext_valid[e]) begin
          if (ext_count[e] >= STEPS) begin
            $display("BENCH FAIL engine %0d: extrinsic beyond %0d in pass %0d", e, STEPS, pass_index);
            errors++;
          end else if (ext_llr[e] !== ext_vec[e][pass_index*STEPS + ext_count[e]][5:0]) begin
            if (errors < 10) begin
              $display("BENCH FAIL engine %0d pass %0d extrinsic %0d: %0d, expected %0d", e,
                       pass_index, ext_count[e], $signed(ext_llr[e]),
                       $signed(ext_vec[e][pass_index*STEPS + ext_count[e]][5:0]));
            end
            errors++;
          end
          ext_count[e]++;
          last_ext_tick = tick;
        end
        if (alpha_out_valid[e]) begin
          if (alpha_count[e] >= STATES ||
              alpha_out[e] !== alpha_vec[e][pass_index*STATES + alpha_count[e]]) begin
            $display("BENCH FAIL engine %0d pass %0d alpha beat %0d: %03h", e, pass_index,
                     alpha_count[e], alpha_out[e]);
            errors++;
          end
          alpha_count[e]++;
        end
        if (beta_out_valid[e]) begin
          if (beta_count[e] >= STATES ||
              beta_out[e] !== beta_vec[e][pass_index*STATES + beta_count[e]]) begin
            $display("BENCH FAIL engine %0d pass %0d beta beat %0d: %03h", e, pass_index,
                     beta_count[e], beta_out[e]);
            errors++;
          end
          beta_count[e]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------
  // Returns 0 when the pass was cut short by a reset.
  task automatic run_pass(input int p, input bit cut, output bit complete);
    logic [47:0] cfg;
    int          stalls;
    int          last_tick;
    complete = 1'b1;
    cfg            = cfg_vec[0][p];
    cfg_isi        = cfg[39:0];
    cfg_bm_shift   = cfg[43:40];
    cfg_bnd_enable = cfg[44];
    for (int e = 0; e < ENGINES; e++) begin
      ext_count[e]   = 0;
      alpha_count[e] = 0;
      beta_count[e]  = 0;
    end
    repeat (3) @(negedge clk);
    pass_index = p;
    ctl_start  = 1'b1;
    ctl_first  = cfg[45];
    @(negedge clk);
    ctl_start   = 1'b0;
    ctl_first   = 1'b0;
    start_cycle = cycle;
    stalls      = 0;
    ctl_step    = 1'b1;
    do begin
      @(negedge clk);
      if (cut && tick == reset_tick) begin
        // a stall, then a reset of four cycles in the middle of the pass
        ctl_step = 1'b0;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        if (busy[0] !== 1'b0 || busy[1] !== 1'b0 || ext_valid[0] !== 1'b0 ||
            alpha_out_valid[0] !== 1'b0 || beta_out_valid[1] !== 1'b0) begin
          $display("BENCH FAIL outputs active during reset");
          errors++;
        end
        rst_n = 1'b1;
        $display("pass %0d: reset in tick %0d", p, reset_tick);
        complete = 1'b0;
        return;
      end
      if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        ctl_step = 1'b0;
        stalls++;
      end else begin
        ctl_step = 1'b1;
      end
    end while (busy[0] || busy[1]);
    ctl_step = 1'b0;
    last_tick = 4241 + REC_OFFSET + LLR_LATENCY;
    if (last_ext_tick != last_tick) begin
      $display("BENCH FAIL pass %0d: last extrinsic in tick %0d, not %0d", p, last_ext_tick,
               last_tick);
      errors++;
    end
    if (stall_percent == 0 && cycle - start_cycle != last_tick + 1) begin
      $display("BENCH FAIL pass %0d: %0d cycles without stalls", p, cycle - start_cycle);
      errors++;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (ext_count[e] != STEPS || alpha_count[e] != STATES || beta_count[e] != STATES) begin
        $display("BENCH FAIL engine %0d pass %0d: %0d extrinsics, %0d alpha and %0d beta beats",
                 e, p, ext_count[e], alpha_count[e], beta_count[e]);
        errors++;
      end
    end
    $display("pass %0d: first %0d, last extrinsic in tick %0d, %0d cycles, %0d stalls", p,
             cfg[45], last_ext_tick, cycle - start_cycle, stalls);
  endtask

  initial begin
    void'($urandom(seed));
    errors         = 0;
    pass_index     = 0;
    rst_n          = 1'b0;
    ctl_start      = 1'b0;
    ctl_first      = 1'b0;
    ctl_step       = 1'b0;
    cycle          = 0;
    cfg_isi        = '0;
    cfg_bm_shift   = '0;
    cfg_bnd_enable = 1'b0;
    #0.1;
    load_vectors();
    $display("case %s, rail %0d, %0d passes, %0d states, stalls %0d%%", case_dir, rail, passes,
             STATES, stall_percent);
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    for (int p = 0; p < passes; p++) begin
      bit complete;
      run_pass(p, p == reset_pass, complete);
      if (!complete) begin
        run_pass(p, 1'b0, complete);
      end
    end
    repeat (4) @(posedge clk);
    if (errors == 0) begin
      $display("FIGURE last_ext_tick %0d", last_ext_tick);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(1.176 * 5000.0 * MAX_PASSES * 2);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
