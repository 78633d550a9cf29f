// ============================================================================
// mbist_2p_tb.sv : memory BIST of one engine's register files
// ============================================================================
`timescale 1ns/1ps

module mbist_2p_tb;

  logic clk = 1'b0;
  logic rst_n;
  logic mbist_mode;
  logic busy;
  logic ext_valid;
  logic [5:0] ext_llr;
  logic [11:0] alpha_out;
  logic alpha_out_valid;
  logic [11:0] beta_out;
  logic beta_out_valid;
  logic [3:0] scan_out;
  logic mbist_done;
  logic mbist_fail;
  int   cycles;

  always #0.588 clk = ~clk;

  bcjr_engine dut (
    .clk_core            (clk),
    .rst_core_n          (rst_n),
    .cfg_isi             (40'h0000000040),
    .cfg_bm_shift        (4'd6),
    .cfg_bnd_enable      (1'b1),
    .cfg_rail_start      (1'b1),
    .cfg_rail_end        (1'b0),
    .ctl_start           (1'b0),
    .ctl_first           (1'b0),
    .ctl_step            (1'b0),
    .ctl_busy            (busy),
    .smp_data            (8'd0),
    .pri_llr             (6'd0),
    .ext_valid           (ext_valid),
    .ext_llr             (ext_llr),
    .bnd_alpha_out       (alpha_out),
    .bnd_alpha_out_valid (alpha_out_valid),
    .bnd_alpha_in        (12'd0),
    .bnd_alpha_in_valid  (1'b0),
    .bnd_beta_out        (beta_out),
    .bnd_beta_out_valid  (beta_out_valid),
    .bnd_beta_in         (12'd0),
    .bnd_beta_in_valid   (1'b0),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out),
    .mbist_mode          (mbist_mode),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail)
  );

  initial begin
    rst_n      = 1'b0;
    mbist_mode = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    // functional mode keeps the BIST quiet
    repeat (20) @(negedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $display("BENCH FAIL BIST status %b%b without mbist_mode", mbist_done, mbist_fail);
      $finish;
    end

    // the mode pin is static and set during reset
    rst_n      = 1'b0;
    mbist_mode = 1'b1;
    repeat (6) @(negedge clk);
    rst_n  = 1'b1;
    cycles = 0;
    while (!mbist_done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
      if (busy || ext_valid || alpha_out_valid || beta_out_valid) begin
        $display("BENCH FAIL functional output active during BIST");
        $finish;
      end
    end
    repeat (10) @(negedge clk);
    $display("mbist_done %b, mbist_fail %b after %0d cycles", mbist_done, mbist_fail, cycles);
    if (mbist_done === 1'b1 && mbist_fail === 1'b0) begin
      $display("FIGURE bist_cycles %0d", cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
