// ============================================================================
// acs_recursion.sv : state metric recursion, one trellis step a tick
// ============================================================================
module acs_recursion
  import bcjr_pkg::*;
#(
  parameter int STATES   = 16,
  parameter int BACKWARD = 0
) (
  input  logic                         clk,
  input  logic                         load,
  input  logic [STATES*METRIC_W-1:0]   init,
  input  logic                         en,
  input  logic [2*STATES*GAMMA_W-1:0]  gamma,
  output logic [STATES*METRIC_W-1:0]   metric
);

  // --------------------------------------------------------------------------
  // Add-compare-select per state
  // --------------------------------------------------------------------------
  logic [STATES*METRIC_W-1:0] next_metric;

  for (genvar state = 0; state < STATES; state++) begin : gen_state
    // forward: predecessors s >> 1 and (s >> 1) | N/2 on bit s & 1
    // backward: successors (2s) mod N and (2s + 1) mod N from state s
    localparam int STATE_A  = (BACKWARD != 0) ? ((2 * state) % STATES) : (state >> 1);
    localparam int STATE_B  = (BACKWARD != 0) ? ((2 * state + 1) % STATES) : ((state >> 1) | (STATES / 2));
    localparam int BRANCH_A = (BACKWARD != 0) ? (2 * state) : (2 * STATE_A + (state % 2));
    localparam int BRANCH_B = (BACKWARD != 0) ? (2 * state + 1) : (2 * STATE_B + (state % 2));

    acs_cell u_cell (
      .metric_a (metric[STATE_A*METRIC_W +: METRIC_W]),
      .gamma_a  (gamma[BRANCH_A*GAMMA_W +: GAMMA_W]),
      .metric_b (metric[STATE_B*METRIC_W +: METRIC_W]),
      .gamma_b  (gamma[BRANCH_B*GAMMA_W +: GAMMA_W]),
      .result   (next_metric[state*METRIC_W +: METRIC_W])
    );
  end

  // --------------------------------------------------------------------------
  // State register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load) begin
      metric <= init;
    end else if (en) begin
      metric <= next_metric;
    end
  end

endmodule
