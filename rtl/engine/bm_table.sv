// ============================================================================
// bm_table.sv : expected channel outputs of every branch
// ============================================================================
module bm_table
  import bcjr_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                           clk,
  input  logic [39:0]                    cfg_isi,
  output logic [2*STATES*EXP_W-1:0]      y_table
);

  localparam int MEMORY     = $clog2(STATES);
  localparam int HIGH_COUNT = STATES / 2;

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------
  logic signed [EXP_W-1:0] tap [MEMORY+1];

  for (genvar i = 0; i <= MEMORY; i++) begin : gen_tap
    assign tap[i] = EXP_W'(signed'(cfg_isi[8*i +: 8]));
  end

  if (MEMORY < 4) begin : gen_unused
    logic unused_taps;
    assign unused_taps = ^cfg_isi[39:8*(MEMORY+1)];
  end

  // --------------------------------------------------------------------------
  // Partial sums
  // --------------------------------------------------------------------------
  // Taps h0 and h1 depend on the branch bit and state bit 0, the rest on the
  // upper state bits only, so every entry is one add of two shared partials.
  logic signed [EXP_W-1:0] low_part  [4];
  logic signed [EXP_W-1:0] high_part [HIGH_COUNT];

  for (genvar index = 0; index < 4; index++) begin : gen_low
    assign low_part[index] = (index[0] ? -tap[0] : tap[0])
                           + (index[1] ? -tap[1] : tap[1]);
  end

  for (genvar index = 0; index < HIGH_COUNT; index++) begin : gen_high
    logic signed [EXP_W-1:0] partial [MEMORY];

    assign partial[0] = '0;
    for (genvar i = 2; i <= MEMORY; i++) begin : gen_term
      assign partial[i-1] = partial[i-2] + (index[i-2] ? -tap[i] : tap[i]);
    end
    assign high_part[index] = partial[MEMORY-1];
  end

  // --------------------------------------------------------------------------
  // Table register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int state = 0; state < STATES; state++) begin
      for (int bit_value = 0; bit_value < 2; bit_value++) begin
        y_table[(2*state + bit_value)*EXP_W +: EXP_W] <=
          low_part[2*(state % 2) + bit_value] + high_part[state / 2];
      end
    end
  end

endmodule
