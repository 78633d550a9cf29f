// ============================================================================
// acs_recursion_tb.sv : acs_recursion against reference vectors
// ============================================================================
`timescale 1ns / 1ps

module acs_recursion_tb;
  import bcjr_pkg::*;

  parameter int STATES   = 16;
  parameter int BACKWARD = 0;

  localparam int INIT_W     = STATES * METRIC_W;
  localparam int GAMMAS_W   = 2 * STATES * GAMMA_W;
  localparam int STIMULUS_W = 2 + INIT_W + GAMMAS_W;
  localparam int VECTORS    = 20000;

  logic                  clk = 1'b0;
  logic                  load;
  logic                  en;
  logic [INIT_W-1:0]     init;
  logic [GAMMAS_W-1:0]   gamma;
  logic [INIT_W-1:0]     metric;

  logic [STIMULUS_W-1:0] stimulus [VECTORS];
  logic [INIT_W-1:0]     expected [VECTORS];
  logic [31:0]           count    [1];
  string                 directory;
  int                    errors;

  acs_recursion #(.STATES(STATES), .BACKWARD(BACKWARD)) dut (
    .clk    (clk),
    .load   (load),
    .init   (init),
    .en     (en),
    .gamma  (gamma),
    .metric (metric)
  );

  always #0.588 clk = ~clk;

  initial begin
    errors = 0;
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

    for (int i = 0; i < int'(count[0]); i++) begin
      @(negedge clk);
      {gamma, init, load, en} = stimulus[i];
      @(posedge clk);
      #0.1;
      if (metric !== expected[i]) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d: metric %h expected %h", i, metric, expected[i]);
        end
      end
    end

    $display("acs_recursion STATES=%0d BACKWARD=%0d: %0d vectors, %0d errors",
             STATES, BACKWARD, count[0], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
