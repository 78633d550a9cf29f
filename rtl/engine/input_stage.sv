// ============================================================================
// input_stage.sv : packs four steps into a sample memory word
// ============================================================================
module input_stage (
  input  logic        clk,
  input  logic        capture,
  input  logic [1:0]  lane,
  input  logic [7:0]  sample,
  input  logic [5:0]  prior,
  output logic [63:0] word
);

  localparam int LANE_W = 14;

  logic [4*LANE_W-1:0] lanes;

  // Lane 0 clears the others, so the unused lanes of the short last word
  // are written as zero. Constant lane slices keep every bit defined when
  // the description is written out as a netlist.
  always_ff @(posedge clk) begin
    if (capture) begin
      case (lane)
        2'd0: lanes <= {{3*LANE_W{1'b0}}, prior, sample};
        2'd1: lanes[1*LANE_W +: LANE_W] <= {prior, sample};
        2'd2: lanes[2*LANE_W +: LANE_W] <= {prior, sample};
        default: lanes[3*LANE_W +: LANE_W] <= {prior, sample};
      endcase
    end
  end

  assign word = {8'd0, lanes};

endmodule
