// ============================================================================
// boundary_receiver.sv : collects a neighbour's state metric vector
// ============================================================================
module boundary_receiver
  import bcjr_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                       clk,
  input  logic [METRIC_W-1:0]        beat,
  input  logic                       beat_valid,
  output logic [STATES*METRIC_W-1:0] metric
);

  // state 0 arrives first and ends in the low bits
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      metric <= {beat, metric[STATES*METRIC_W-1:METRIC_W]};
    end
  end

endmodule
