// ============================================================================
// equal_start.sv : first backward step from equal metrics
// ============================================================================
module equal_start
  import bcjr_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic [2*STATES*GAMMA_W-1:0] gamma,
  output logic [STATES*METRIC_W-1:0]  metric
);

  // From all-zero metrics both candidates are bare branch metrics below 512,
  // so the modulo compare reduces to a plain one.
  for (genvar state = 0; state < STATES; state++) begin : gen_state
    logic [GAMMA_W-1:0] gamma_0;
    logic [GAMMA_W-1:0] gamma_1;
    logic [GAMMA_W:0]   difference;
    logic               pick_1;
    logic [GAMMA_W-1:0] distance;
    logic [GAMMA_W-1:0] larger;

    assign gamma_0    = gamma[(2*state)*GAMMA_W +: GAMMA_W];
    assign gamma_1    = gamma[(2*state+1)*GAMMA_W +: GAMMA_W];
    assign difference = {1'b0, gamma_0} - {1'b0, gamma_1};
    assign pick_1     = difference[GAMMA_W];
    assign distance   = pick_1 ? GAMMA_W'(-difference) : difference[GAMMA_W-1:0];
    assign larger     = pick_1 ? gamma_1 : gamma_0;

    assign metric[state*METRIC_W +: METRIC_W] = METRIC_W'(larger) + METRIC_W'(maxstar_lut(16'(distance)));
  end

endmodule
