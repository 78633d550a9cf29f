// ============================================================================
// whiten_fir_tb.sv : whiten_fir against its arithmetic
// ============================================================================
`timescale 1ns / 1ps

module whiten_fir_tb;

  localparam int FRAMES = 40;
  localparam int LENGTH = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  smp_data = '0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [63:0] taps = '0;
  logic        out_valid;
  logic [7:0]  out_data;

  whiten_fir dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .taps      (taps),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  always #0.588 clk = ~clk;

  logic [7:0] expected [$];
  int         errors = 0;
  int         checked = 0;

  // y[n] = sat8((sum c_j x[n-j] + 32) >>> 6), history cleared per frame
  function automatic logic [7:0] model(input logic [63:0] c, input logic [7:0] x [8]);
    int acc;
    acc = 0;
    for (int j = 0; j < 8; j++) begin
      acc += $signed(c[8*j +: 8]) * $signed(x[j]);
    end
    acc = (acc + 32) >>> 6;
    if (acc > 127) acc = 127;
    if (acc < -128) acc = -128;
    return 8'(acc);
  endfunction

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR: output without input");
      end else begin
        logic [7:0] want;
        want = expected.pop_front();
        if (out_data !== want) begin
          errors++;
          if (errors < 10) $display("ERROR: sample %0d is %0d, expected %0d", checked, $signed(out_data), $signed(want));
        end
        checked++;
      end
    end
  end

  initial begin
    logic [7:0]  history [8];
    logic [63:0] frame_taps;
    int          total;
    total = 0;

    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int f = 0; f < FRAMES; f++) begin
      // extreme taps and samples in some frames to reach saturation
      for (int j = 0; j < 8; j++) begin
        frame_taps[8*j +: 8] = (f % 4 == 3) ? ((j % 2 == 0) ? 8'h7f : 8'h80) : 8'($urandom);
      end
      for (int j = 0; j < 8; j++) begin
        history[j] = 8'd0;
      end
      for (int n = 0; n < LENGTH; n++) begin
        // the port register takes the sample one cycle before it is accepted
        @(posedge clk);
        #0.1;
        in_valid = 1'b0;
        in_first = 1'b0;
        smp_data = (f % 4 == 3) ? ((n % 2 == 0) ? 8'h7f : 8'h80) : 8'($urandom);
        taps     = (n == 0) ? frame_taps : 64'($urandom);
        for (int j = 7; j > 0; j--) begin
          history[j] = history[j-1];
        end
        history[0] = smp_data;
        expected.push_back(model(frame_taps, history));
        total++;
        @(posedge clk);
        #0.1;
        in_valid = 1'b1;
        in_first = (n == 0);
        smp_data = 8'($urandom);
        if (n != 0) begin
          taps = 64'($urandom);
        end
        repeat ($urandom_range(0, 2)) begin
          @(posedge clk);
          #0.1;
          in_valid = 1'b0;
          in_first = 1'b0;
        end
      end
    end
    @(posedge clk);
    #0.1 in_valid = 1'b0;
    repeat (20) @(posedge clk);

    if (checked != total || expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d of %0d outputs", checked, total);
    end
    if (errors == 0) begin
      $display("%0d samples checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
