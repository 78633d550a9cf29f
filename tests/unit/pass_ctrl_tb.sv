// ============================================================================
// pass_ctrl_tb.sv : pass_ctrl skids, step enable and banks
// ============================================================================
`timescale 1ns / 1ps

module pass_ctrl_tb;

  localparam int REC_OFFSET  = 9;
  localparam int LLR_LATENCY = 7;
  localparam int QUARTER     = 4050;
  localparam int FRAME       = 8100;
  localparam int EXT_FIRST   = 192 + REC_OFFSET + LLR_LATENCY;
  localparam int PASS_TICKS  = EXT_FIRST + QUARTER;
  localparam int PASS_CYCLES = 2 + (PASS_TICKS - 1) + 2 + 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_accept;
  logic        smp_first;
  logic        frame_written = 1'b0;
  logic        fill_sel;
  logic        act_sel;
  logic        prime;
  logic        primed = 1'b0;
  logic        pri_valid = 1'b0;
  logic [23:0] pri_llr = '0;
  logic        pri_ready;
  logic        ext_valid;
  logic [23:0] ext_llr;
  logic        ext_ready = 1'b0;
  logic        ctl_start;
  logic        ctl_first;
  logic        ctl_step;
  logic [23:0] eng_pri;
  logic [39:0] eng_isi_i;
  logic [39:0] eng_isi_q;
  logic [3:0]  eng_bm_shift;
  logic        eng_bnd_enable;
  logic [3:0]  eng_busy = '0;
  logic [3:0]  eng_ext_valid = '0;
  logic [23:0] eng_ext_llr = '0;
  logic [15:0] frames_done;
  logic [31:0] passes_done;
  logic [3:0]  pass_index;
  logic        busy;

  pass_ctrl #(
    .REC_OFFSET  (REC_OFFSET),
    .LLR_LATENCY (LLR_LATENCY)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_mode      (1'b0),
    .copy_valid     (1'b1),
    .set_passes     (4'(passes)),
    .set_bm_shift   (4'd6),
    .set_bnd_enable (1'b1),
    .set_isi_i      (40'h40),
    .set_isi_q      (40'h40),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_accept     (smp_accept),
    .smp_first      (smp_first),
    .frame_written  (frame_written),
    .fill_sel       (fill_sel),
    .act_sel        (act_sel),
    .prime          (prime),
    .primed         (primed),
    .pri_valid      (pri_valid),
    .pri_llr        (pri_llr),
    .pri_ready      (pri_ready),
    .ext_valid      (ext_valid),
    .ext_llr        (ext_llr),
    .ext_ready      (ext_ready),
    .ctl_start      (ctl_start),
    .ctl_first      (ctl_first),
    .ctl_step       (ctl_step),
    .eng_pri        (eng_pri),
    .eng_isi_i      (eng_isi_i),
    .eng_isi_q      (eng_isi_q),
    .eng_bm_shift   (eng_bm_shift),
    .eng_bnd_enable (eng_bnd_enable),
    .eng_busy       (eng_busy),
    .eng_ext_valid  (eng_ext_valid),
    .eng_ext_llr    (eng_ext_llr),
    .frames_done    (frames_done),
    .passes_done    (passes_done),
    .pass_index     (pass_index),
    .busy           (busy)
  );

  always #0.588 clk = ~clk;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  int passes;
  int frames;
  int ext_stall;
  int pri_gap;
  int ext_pattern;
  int errors;
  longint cycle;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  int     accepted;
  int     written_frames;
  int     pri_sent;
  int     pri_used;
  int     ext_sent;
  int     ext_seen;
  int     tick;
  int     pass_count;
  int     prime_wait;
  int     step_gaps;
  bit     running_pass;
  longint first_pri_cycle;
  longint pass_cycles [$];
  int     write_delay [$];

  // a prior beat carries its own global index
  function automatic logic [23:0] prior_beat(input int index);
    return 24'(index * 7 + 3);
  endfunction

  function automatic logic [23:0] ext_beat(input int index);
    return 24'(index * 5 + 1);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle model: transfers decided before the edge, drives after it
  // --------------------------------------------------------------------------
  bit          smp_x;
  bit          pri_x;
  bit          ext_x;
  bit          start_seen;
  bit          step_seen;
  logic [23:0] pri_seen;
  logic [23:0] ext_llr_seen;
  logic [3:0]  pass_seen;

  always begin
    @(negedge clk);
    smp_x        = smp_valid && smp_ready;
    pri_x        = pri_valid && pri_ready;
    ext_x        = ext_valid && ext_ready;
    start_seen   = ctl_start;
    step_seen    = ctl_step;
    pri_seen     = eng_pri;
    ext_llr_seen = ext_llr;
    pass_seen    = pass_index;
    if (!rst_n && (smp_ready || pri_ready || ext_valid)) begin
      fail("handshake output high in reset");
    end

    @(posedge clk);
    cycle++;
    #0.1;

    // engine model, on the tick that ended at this edge
    if (rst_n && start_seen) begin
      tick = 0;
      running_pass = 1'b1;
      eng_busy = '1;
    end else if (rst_n && step_seen) begin
      if (!running_pass) begin
        fail("step without a pass");
      end
      if (tick < QUARTER) begin
        logic [23:0] want;
        want = (pass_seen == 0) ? 24'd0 : prior_beat(pri_used);
        if (pri_seen !== want) begin
          fail($sformatf("tick %0d prior %h, expected %h", tick, pri_seen, want));
        end
        if (pass_seen != 0) begin
          pri_used++;
        end
      end
      tick++;
      if (tick >= EXT_FIRST && tick < PASS_TICKS) begin
        eng_ext_valid = '1;
        eng_ext_llr   = ext_beat(ext_sent);
        ext_sent++;
      end else begin
        eng_ext_valid = '0;
      end
      if (tick == PASS_TICKS) begin
        running_pass = 1'b0;
        eng_busy     = '0;
      end
    end

    // gaps in the step inside a pass
    if (running_pass && !step_seen && tick > 0 && tick < PASS_TICKS && !start_seen) begin
      step_gaps++;
    end

    // port transfers at this edge
    if (smp_x) begin
      accepted++;
      if (accepted % FRAME == 0) begin
        write_delay.push_back(12);
      end
    end
    if (pri_x) begin
      if (pri_sent % QUARTER == 0) begin
        first_pri_cycle = cycle;
      end
      pri_sent++;
    end
    if (ext_x) begin
      if (ext_llr_seen !== ext_beat(ext_seen)) begin
        fail($sformatf("extrinsic %0d is %h, expected %h", ext_seen, ext_llr_seen, ext_beat(ext_seen)));
      end
      ext_seen++;
      if (ext_seen % QUARTER == 0 && (ext_seen / QUARTER - 1) % passes != 0) begin
        pass_cycles.push_back(cycle - first_pri_cycle);
      end
    end

    // R1: the first prior of a pass comes after its start, before its first tick
    if (pri_x && pri_sent % QUARTER == 1) begin
      if (!running_pass || tick != 0) begin
        fail("first prior of a pass outside its start");
      end
    end

    // writer model: a frame lands a few cycles after its last sample
    frame_written = 1'b0;
    if (write_delay.size() > 0) begin
      if (write_delay[0] == 0) begin
        void'(write_delay.pop_front());
        frame_written = 1'b1;
        written_frames++;
      end else begin
        write_delay[0]--;
      end
    end

    // reader model
    if (prime) begin
      prime_wait = 4;
      primed     = 1'b0;
    end else if (prime_wait > 0) begin
      prime_wait--;
      primed = (prime_wait == 0);
    end

    // sources
    if (smp_x) begin
      smp_valid = 1'b0;
    end
    if (!smp_valid && accepted < frames * FRAME && rst_n) begin
      smp_valid = 1'b1;
    end

    if (pri_x) begin
      pri_valid = 1'b0;
    end
    if (!pri_valid && pri_sent < frames * (passes - 1) * QUARTER && rst_n) begin
      if ($urandom_range(0, 99) >= pri_gap) begin
        pri_valid = 1'b1;
        pri_llr   = prior_beat(pri_sent);
      end
    end

    case (ext_pattern)
      1:       ext_ready = cycle[0];
      2:       ext_ready = (cycle % 16) >= 7;
      default: ext_ready = ($urandom_range(0, 99) >= ext_stall);
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int limit;
    if (!$value$plusargs("passes=%d", passes)) passes = 2;
    if (!$value$plusargs("frames=%d", frames)) frames = 3;
    if (!$value$plusargs("ext_stall=%d", ext_stall)) ext_stall = 0;
    if (!$value$plusargs("pri_gap=%d", pri_gap)) pri_gap = 0;
    if (!$value$plusargs("ext_pattern=%d", ext_pattern)) ext_pattern = 0;
    errors = 0;

    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    limit = frames * (FRAME + passes * PASS_CYCLES) * 12;
    for (int c = 0; c < limit && ext_seen < frames * passes * QUARTER; c++) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (ext_seen != frames * passes * QUARTER) begin
      fail($sformatf("%0d extrinsics of %0d", ext_seen, frames * passes * QUARTER));
    end
    if (ext_sent != ext_seen) begin
      fail($sformatf("engine gave %0d extrinsics, port %0d", ext_sent, ext_seen));
    end
    if (pri_used != pri_sent || pri_sent != frames * (passes - 1) * QUARTER) begin
      fail($sformatf("priors sent %0d used %0d", pri_sent, pri_used));
    end
    if (frames_done != 16'(frames) || passes_done != 32'(frames * passes)) begin
      fail($sformatf("%0d frames and %0d passes counted", frames_done, passes_done));
    end
    if (busy || ext_valid) begin
      fail("not idle at the end");
    end

    // full throughput without backpressure or prior gaps
    if (ext_stall == 0 && pri_gap == 0 && ext_pattern == 0) begin
      if (step_gaps != 0) begin
        fail($sformatf("%0d cycles without a step inside passes", step_gaps));
      end
      foreach (pass_cycles[i]) begin
        if (pass_cycles[i] + 1 != PASS_CYCLES) begin
          fail($sformatf("pass took %0d cycles, expected %0d", pass_cycles[i] + 1, PASS_CYCLES));
        end
      end
    end
    foreach (pass_cycles[i]) begin
      $display("pass with priors: %0d cycles", pass_cycles[i] + 1);
    end
    $display("step gaps %0d", step_gaps);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
