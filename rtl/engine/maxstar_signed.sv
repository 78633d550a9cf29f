// ============================================================================
// maxstar_signed.sv : two's complement max* with correction table
// ============================================================================
module maxstar_signed
  import bcjr_pkg::*;
#(
  parameter int WIDTH = SUM_W
) (
  input  logic signed [WIDTH-1:0] a,
  input  logic signed [WIDTH-1:0] b,
  output logic signed [WIDTH-1:0] result
);

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // One extra bit keeps a - b exact for any pair of inputs.
  logic signed [WIDTH:0] difference;
  logic                  upper_zero;
  logic                  upper_ones;
  logic [2:0]            correction;
  logic signed [WIDTH-1:0] chosen;

  assign difference = (WIDTH+1)'(a) - (WIDTH+1)'(b);
  assign upper_zero = ~|difference[WIDTH:5];
  assign upper_ones = &difference[WIDTH:5];
  assign correction = maxstar_lut_low(difference[4:0], upper_zero, upper_ones);
  assign chosen     = difference[WIDTH] ? b : a;

  // --------------------------------------------------------------------------
  // Correction add
  // --------------------------------------------------------------------------
  assign result = chosen + WIDTH'(correction);

endmodule
