// ============================================================================
// prefix_adder.sv : Sklansky parallel-prefix adder
// ============================================================================
module prefix_adder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH - 1);
  localparam int TREE_W = WIDTH - 1;

  // --------------------------------------------------------------------------
  // Bit generate and propagate
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] bit_propagate;
  logic [TREE_W-1:0] bit_generate;

  assign bit_propagate = a ^ b;

  // carry in is folded into the generate of bit 0
  assign bit_generate[0] = (a[0] & b[0]) | (bit_propagate[0] & carry_in);

  if (TREE_W > 1) begin : gen_upper
    assign bit_generate[TREE_W-1:1] = a[TREE_W-1:1] & b[TREE_W-1:1];
  end

  // --------------------------------------------------------------------------
  // Prefix tree
  // --------------------------------------------------------------------------
  // Level l joins every bit in the upper half of a 2^l block to the last bit
  // of the lower half. The group signals carry a keep attribute because
  // technology mapping otherwise folds the tree back into a majority-gate
  // ripple chain whenever its delay target looks met.
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    (* keep *) logic [TREE_W-1:0] group_generate;

    // The last level's propagate has no reader; it is declared on every
    // level so that the level below can be named the same way.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic [TREE_W-1:0] group_propagate;
    /* verilator lint_on UNUSEDSIGNAL */

    if (level == 0) begin : gen_leaf
      assign group_generate  = bit_generate;
      assign group_propagate = bit_propagate[TREE_W-1:0];
    end else begin : gen_node
      for (genvar i = 0; i < TREE_W; i++) begin : gen_bit
        localparam int HALF = 1 << (level - 1);
        localparam int JOIN = ((i / HALF) * HALF) - 1;

        if (((i / HALF) % 2) == 1) begin : gen_black
          assign group_generate[i] = gen_level[level-1].group_generate[i]
                                   | (gen_level[level-1].group_propagate[i]
                                      & gen_level[level-1].group_generate[JOIN]);
          if (level < LEVELS) begin : gen_propagate
            assign group_propagate[i] = gen_level[level-1].group_propagate[i]
                                      & gen_level[level-1].group_propagate[JOIN];
          end else begin : gen_last
            assign group_propagate[i] = 1'b0;
          end
        end else begin : gen_pass
          assign group_generate[i]  = gen_level[level-1].group_generate[i];
          assign group_propagate[i] = gen_level[level-1].group_propagate[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] carry;

  assign carry = {gen_level[LEVELS].group_generate, carry_in};
  assign sum   = bit_propagate ^ carry;

endmodule
