// ============================================================================
// sample_reader.sv : one reader of the sample memory
// ============================================================================
module sample_reader #(
  parameter int DELAY = 0
) (
  input  logic        clk,
  input  logic        read,
  input  logic [1:0]  lane,
  input  logic [55:0] read_data,
  output logic [7:0]  sample,
  output logic [5:0]  prior
);

  localparam int LANE_W = 14;

  // --------------------------------------------------------------------------
  // Word capture
  // --------------------------------------------------------------------------
  // read and lane are given in the tick of the read. The word arrives one
  // tick later and its lanes are used from the tick after that.
  logic                capture;
  logic [1:0]          lane_next;
  logic [1:0]          lane_used;
  logic [4*LANE_W-1:0] word;

  always_ff @(posedge clk) begin
    capture   <= read;
    lane_next <= lane;
    lane_used <= lane_next;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      word <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Lane select and phase delay
  // --------------------------------------------------------------------------
  logic [LANE_W-1:0] selected;

  assign selected = word[lane_used*LANE_W +: LANE_W];

  if (DELAY == 0) begin : gen_direct
    assign {prior, sample} = selected;
  end else begin : gen_delay
    logic [LANE_W-1:0] stage [DELAY];

    always_ff @(posedge clk) begin
      stage[0] <= selected;
      for (int k = 1; k < DELAY; k++) begin
        stage[k] <= stage[k-1];
      end
    end

    assign {prior, sample} = stage[DELAY-1];
  end

endmodule
