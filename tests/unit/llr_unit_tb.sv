// ============================================================================
// llr_unit_tb.sv : llr_unit against reference vectors
// ============================================================================
`timescale 1ns / 1ps

module llr_unit_tb;
  import bcjr_pkg::*;

  parameter int STATES = 16;

  localparam int METRICS_W  = STATES * METRIC_W;
  localparam int GAMMAS_W   = 2 * STATES * GAMMA_W;
  localparam int STIMULUS_W = 7 + 2 * METRICS_W + GAMMAS_W;
  localparam int VECTORS    = 20000;

  logic                  clk = 1'b0;
  logic                  in_valid;
  logic [METRICS_W-1:0]  alpha;
  logic [GAMMAS_W-1:0]   gamma;
  logic [METRICS_W-1:0]  beta;
  logic [5:0]            prior;
  logic                  out_valid;
  logic [5:0]            ext;

  logic [STIMULUS_W-1:0] stimulus [VECTORS];
  logic [6:0]            expected [VECTORS];
  logic [0:0]         check    [VECTORS];
  logic [31:0]        count    [1];
  string              directory;
  int                 errors;
  int                 checked;

  llr_unit #(.STATES(STATES)) dut (
    .clk       (clk),
    .in_valid  (in_valid),
    .alpha     (alpha),
    .gamma     (gamma),
    .beta      (beta),
    .prior     (prior),
    .out_valid (out_valid),
    .ext       (ext)
  );

  always #0.588 clk = ~clk;

  initial begin
    errors  = 0;
    checked = 0;
    count[0] = 32'd0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory");
    end
    $readmemh({directory, "/count.hex"}, count);
    if (count[0] == 32'd0 || count[0] > VECTORS) begin
      $fatal(1, "bad vector count %0d", count[0]);
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, count[0] - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, count[0] - 1);
    $readmemh({directory, "/check.hex"}, check, 0, count[0] - 1);

    for (int i = 0; i < int'(count[0]); i++) begin
      @(negedge clk);
      {prior, beta, gamma, alpha, in_valid} = stimulus[i];
      @(posedge clk);
      #0.1;
      if (check[i] == 1'b1) begin
        checked++;
        if ({out_valid, ext} !== expected[i]) begin
          errors++;
          if (errors <= 10) begin
            $display("vector %0d: valid %b ext %0d expected valid %b ext %0d", i, out_valid,
                     $signed(ext), expected[i][6], $signed(expected[i][5:0]));
          end
        end
      end
    end

    $display("llr_unit STATES=%0d: %0d checked, %0d errors", STATES, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
