// ============================================================================
// branch_metric.sv : branch metrics of one trellis step
// ============================================================================
module branch_metric
  import bcjr_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                           clk,
  input  logic [7:0]                     sample,
  input  logic [5:0]                     prior,
  input  logic [3:0]                     cfg_bm_shift,
  input  logic [2*STATES*EXP_W-1:0]      y_table,
  output logic [2*STATES*GAMMA_W-1:0]    gamma
);

  localparam int                BRANCHES     = 2 * STATES;
  localparam int                DIFF_W       = EXP_W + 1;
  localparam logic [8:0]        CHANNEL_CLIP = 9'(channel_clip(STATES));
  localparam logic [16*9-1:0]   THRESHOLDS   = clip_thresholds(STATES);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic signed [7:0] sample_q;
  logic signed [5:0] prior_q [2];

  always_ff @(posedge clk) begin
    sample_q   <= sample;
    prior_q[0] <= prior;
    prior_q[1] <= prior_q[0];
  end

  // --------------------------------------------------------------------------
  // Shared per step
  // --------------------------------------------------------------------------
  // A distance at or above the threshold of the current shift always ends in
  // the channel clip, so the clip is decided on the distance itself.
  logic [8:0] threshold;
  logic [7:0] penalty [2];

  assign threshold  = THRESHOLDS[9*cfg_bm_shift +: 9];
  assign penalty[0] = prior_q[1][5] ? {~prior_q[1] + 6'd1, 2'b00} : 8'd0;
  assign penalty[1] = prior_q[1][5] ? 8'd0 : {1'b0, prior_q[1][4:0], 2'b00};

  // --------------------------------------------------------------------------
  // Per branch
  // --------------------------------------------------------------------------
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : gen_branch
    logic signed [DIFF_W-1:0] difference;
    logic        [DIFF_W-1:0] magnitude;
    logic        [7:0]        distance_q;
    logic        [15:0]       square;
    logic        [8:0]        scaled;
    logic        [8:0]        channel;
    logic        [8:0]        cost;

    // distance, limited to 255
    assign difference = DIFF_W'(sample_q) - DIFF_W'(signed'(y_table[branch*EXP_W +: EXP_W]));
    assign magnitude  = difference[DIFF_W-1] ? -difference : difference;

    always_ff @(posedge clk) begin
      distance_q <= (|magnitude[DIFF_W-1:8]) ? 8'hFF : magnitude[7:0];
    end

    // square, scale and clip
    squarer u_squarer (
      .value  (distance_q),
      .square (square)
    );

    assign scaled  = 9'(square >> cfg_bm_shift);
    assign channel = ({1'b0, distance_q} >= threshold) ? CHANNEL_CLIP : scaled;
    assign cost    = channel + {1'b0, penalty[branch % 2]};

    always_ff @(posedge clk) begin
      gamma[branch*GAMMA_W +: GAMMA_W] <= ~cost;
    end
  end

endmodule
