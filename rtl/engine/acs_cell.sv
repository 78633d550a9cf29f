// ============================================================================
// acs_cell.sv : modulo add-compare-select with max* correction
// ============================================================================
module acs_cell
  import bcjr_pkg::*;
(
  input  logic [METRIC_W-1:0] metric_a,
  input  logic [GAMMA_W-1:0]  gamma_a,
  input  logic [METRIC_W-1:0] metric_b,
  input  logic [GAMMA_W-1:0]  gamma_b,
  output logic [METRIC_W-1:0] result
);

  localparam int PAD_W = METRIC_W - GAMMA_W;

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  logic [METRIC_W-1:0] candidate_a;
  logic [METRIC_W-1:0] candidate_b;

  prefix_adder #(.WIDTH(METRIC_W)) u_add_a (
    .a        (metric_a),
    .b        ({{PAD_W{1'b0}}, gamma_a}),
    .carry_in (1'b0),
    .sum      (candidate_a)
  );

  prefix_adder #(.WIDTH(METRIC_W)) u_add_b (
    .a        (metric_b),
    .b        ({{PAD_W{1'b0}}, gamma_b}),
    .carry_in (1'b0),
    .sum      (candidate_b)
  );

  // --------------------------------------------------------------------------
  // Difference straight from the four operands
  // --------------------------------------------------------------------------
  // candidate_a - candidate_b is formed in carry-save form from metric_a,
  // gamma_a, ~metric_b and ~gamma_b plus two, so the compare does not wait
  // for the candidate adders.
  logic [METRIC_W-1:0] operand_c;
  logic [METRIC_W-1:0] operand_d;
  logic [METRIC_W-1:0] save_sum1;
  logic [METRIC_W-2:0] save_carry1;
  logic [METRIC_W-1:0] save_sum2;
  logic [METRIC_W-2:0] save_carry2;
  logic [METRIC_W-1:0] shifted_carry1;
  logic [METRIC_W-1:0] shifted_carry2;
  logic [METRIC_W-1:0] difference;

  assign operand_c = {{PAD_W{1'b0}}, gamma_a};
  assign operand_d = ~{{PAD_W{1'b0}}, gamma_b};

  assign save_sum1      = metric_a ^ operand_c ^ ~metric_b;
  assign save_carry1    = (metric_a[METRIC_W-2:0] & operand_c[METRIC_W-2:0])
                        | (metric_a[METRIC_W-2:0] & ~metric_b[METRIC_W-2:0])
                        | (operand_c[METRIC_W-2:0] & ~metric_b[METRIC_W-2:0]);
  assign shifted_carry1 = {save_carry1, 1'b1};

  assign save_sum2      = save_sum1 ^ shifted_carry1 ^ operand_d;
  assign save_carry2    = (save_sum1[METRIC_W-2:0] & shifted_carry1[METRIC_W-2:0])
                        | (save_sum1[METRIC_W-2:0] & operand_d[METRIC_W-2:0])
                        | (shifted_carry1[METRIC_W-2:0] & operand_d[METRIC_W-2:0]);
  assign shifted_carry2 = {save_carry2, 1'b1};

  prefix_adder #(.WIDTH(METRIC_W)) u_difference (
    .a        (save_sum2),
    .b        (shifted_carry2),
    .carry_in (1'b0),
    .sum      (difference)
  );

  // --------------------------------------------------------------------------
  // Select and correction
  // --------------------------------------------------------------------------
  // A difference of 2048 or more means B is larger; a tie keeps A. The
  // correction needs |A - B| below 22 only, so it is read from the low five
  // bits of the difference for either sign.
  logic                select_b;
  logic                upper_zero;
  logic                upper_ones;
  logic [2:0]          correction;
  logic [METRIC_W-1:0] chosen;

  assign select_b   = difference[METRIC_W-1];
  assign upper_zero = ~|difference[METRIC_W-1:5];
  assign upper_ones = &difference[METRIC_W-1:5];
  assign correction = maxstar_lut_low(difference[4:0], upper_zero, upper_ones);
  assign chosen     = select_b ? candidate_b : candidate_a;

  // --------------------------------------------------------------------------
  // Correction add
  // --------------------------------------------------------------------------
  // The correction is at most 6, so only the low three bits are added; the
  // upper bits increment through all-ones prefixes taken from both
  // candidates ahead of the select.
  logic [METRIC_W-2:3] ones_a;
  logic [METRIC_W-2:3] ones_b;
  logic [METRIC_W-2:3] ones_chosen;
  logic [3:0]          low_sum;

  for (genvar i = 3; i < METRIC_W - 1; i++) begin : gen_ones
    assign ones_a[i] = &candidate_a[i:3];
    assign ones_b[i] = &candidate_b[i:3];
  end

  assign ones_chosen = select_b ? ones_b : ones_a;
  assign low_sum     = {1'b0, chosen[2:0]} + {1'b0, correction};

  assign result[2:0] = low_sum[2:0];
  assign result[3]   = chosen[3] ^ low_sum[3];

  for (genvar i = 4; i < METRIC_W; i++) begin : gen_increment
    assign result[i] = chosen[i] ^ (low_sum[3] & ones_chosen[i-1]);
  end

endmodule
