// ============================================================================
// bm_table_tb.sv : bm_table against reference vectors
// ============================================================================
`timescale 1ns / 1ps

module bm_table_tb;
  import bcjr_pkg::*;

  parameter int STATES = 16;

  localparam int TABLE_W = 2 * STATES * EXP_W;
  localparam int VECTORS = 20000;

  logic               clk = 1'b0;
  logic [39:0]        cfg_isi;
  logic [TABLE_W-1:0] y_table;

  logic [39:0]        stimulus [VECTORS];
  logic [TABLE_W-1:0] expected [VECTORS];
  logic [0:0]         check    [VECTORS];
  logic [31:0]        count    [1];
  string              directory;
  int                 errors;
  int                 checked;

  bm_table #(.STATES(STATES)) dut (
    .clk     (clk),
    .cfg_isi (cfg_isi),
    .y_table (y_table)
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
      cfg_isi = stimulus[i];
      @(posedge clk);
      #0.1;
      if (check[i] == 1'b1) begin
        checked++;
        if (y_table !== expected[i]) begin
          errors++;
          if (errors <= 10) begin
            $display("vector %0d: y_table %h expected %h", i, y_table, expected[i]);
          end
        end
      end
    end

    $display("bm_table STATES=%0d: %0d checked, %0d errors", STATES, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
