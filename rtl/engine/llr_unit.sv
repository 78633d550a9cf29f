// ============================================================================
// llr_unit.sv : extrinsic LLR from forward, branch and backward metrics
// ============================================================================
module llr_unit
  import bcjr_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                          clk,
  input  logic                          in_valid,
  input  logic [STATES*METRIC_W-1:0]    alpha,
  input  logic [2*STATES*GAMMA_W-1:0]   gamma,
  input  logic [STATES*METRIC_W-1:0]    beta,
  input  logic [5:0]                    prior,
  output logic                          out_valid,
  output logic [5:0]                    ext
);

  localparam int MEMORY   = $clog2(STATES);
  localparam int STAGES   = MEMORY + 2;
  localparam int PAD      = LLR_LATENCY - STAGES;
  localparam int LLR_W    = SUM_W + 2;

  // --------------------------------------------------------------------------
  // Valid and prior alignment
  // --------------------------------------------------------------------------
  logic              valid_q [LLR_LATENCY];
  logic signed [5:0] prior_q [STAGES-1];

  always_ff @(posedge clk) begin
    valid_q[0] <= in_valid;
    prior_q[0] <= prior;
    for (int i = 1; i < LLR_LATENCY; i++) begin
      valid_q[i] <= valid_q[i-1];
    end
    for (int i = 1; i < STAGES - 1; i++) begin
      prior_q[i] <= prior_q[i-1];
    end
  end

  assign out_valid = valid_q[LLR_LATENCY-1];

  // --------------------------------------------------------------------------
  // Re-reference to state 0
  // --------------------------------------------------------------------------
  // Modulo metrics are taken relative to state 0 before any sum, because a
  // raw sum of forward, branch and backward metrics spreads beyond 12 bits.
  logic signed [METRIC_W-1:0] rel_alpha [STATES];
  logic signed [METRIC_W-1:0] rel_beta  [STATES];

  for (genvar state = 0; state < STATES; state++) begin : gen_reference
    if (state == 0) begin : gen_zero
      assign rel_alpha[state] = '0;
      assign rel_beta[state]  = '0;
    end else begin : gen_difference
      assign rel_alpha[state] = alpha[state*METRIC_W +: METRIC_W] - alpha[0 +: METRIC_W];
      assign rel_beta[state]  = beta[state*METRIC_W +: METRIC_W] - beta[0 +: METRIC_W];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: branch sums, stages 2 to MEMORY + 1: max* tree
  // --------------------------------------------------------------------------
  // Level 0 holds the branch sums in state order for each bit; every later
  // level holds one max* of a pair of the level below.
  for (genvar level = 0; level <= MEMORY; level++) begin : gen_level
    localparam int NODES = STATES >> level;

    logic signed [SUM_W-1:0] node_q [2][NODES];

    for (genvar bit_value = 0; bit_value < 2; bit_value++) begin : gen_bit
      for (genvar node = 0; node < NODES; node++) begin : gen_node
        logic signed [SUM_W-1:0] result;

        if (level == 0) begin : gen_sum
          localparam int SUCCESSOR = (2 * node + bit_value) % STATES;

          assign result = SUM_W'(rel_alpha[node])
                        + SUM_W'(gamma[(2*node + bit_value)*GAMMA_W +: GAMMA_W])
                        + SUM_W'(rel_beta[SUCCESSOR]);
        end else begin : gen_maxstar
          maxstar_signed #(.WIDTH(SUM_W)) u_maxstar (
            .a      (gen_level[level-1].node_q[bit_value][2*node]),
            .b      (gen_level[level-1].node_q[bit_value][2*node + 1]),
            .result (result)
          );
        end

        always_ff @(posedge clk) begin
          node_q[bit_value][node] <= result;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Last stage: remove the prior, round and saturate
  // --------------------------------------------------------------------------
  logic signed [LLR_W-1:0] removed;
  logic signed [LLR_W-3:0] scaled;
  logic        [5:0]       ext_next;

  localparam logic signed [LLR_W-3:0] EXT_MAX = 31;
  localparam logic signed [LLR_W-3:0] EXT_MIN = -32;

  assign removed = LLR_W'(gen_level[MEMORY].node_q[0][0])
                 - LLR_W'(gen_level[MEMORY].node_q[1][0])
                 - LLR_W'(signed'({prior_q[STAGES-2], 2'b00}))
                 + LLR_W'(2);
  assign scaled  = (LLR_W-2)'(removed >>> 2);

  assign ext_next = (scaled > EXT_MAX) ? 6'd31
                  : (scaled < EXT_MIN) ? 6'h20
                  : scaled[5:0];

  // --------------------------------------------------------------------------
  // Output register and padding to the fixed latency
  // --------------------------------------------------------------------------
  logic [5:0] ext_q [PAD+1];

  always_ff @(posedge clk) begin
    ext_q[0] <= ext_next;
    for (int i = 1; i <= PAD; i++) begin
      ext_q[i] <= ext_q[i-1];
    end
  end

  assign ext = ext_q[PAD];

endmodule
