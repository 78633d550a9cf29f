// ============================================================================
// boundary_sender.sv : sends a state metric vector one state a tick
// ============================================================================
module boundary_sender
  import bcjr_pkg::*;
#(
  parameter int STATES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       load,
  input  logic [STATES*METRIC_W-1:0] metric,
  output logic [METRIC_W-1:0]        beat,
  output logic                       beat_valid
);

  localparam int COUNT_W = $clog2(STATES + 1);

  logic [STATES*METRIC_W-1:0] shift;
  logic [COUNT_W-1:0]         remaining;

  // state 0 leaves first
  always_ff @(posedge clk) begin
    if (load) begin
      shift <= metric;
    end else if (beat_valid) begin
      shift <= shift >> METRIC_W;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining  <= '0;
      beat_valid <= 1'b0;
    end else if (load) begin
      remaining  <= COUNT_W'(STATES - 1);
      beat_valid <= 1'b1;
    end else if (remaining != '0) begin
      remaining  <= remaining - 1'b1;
    end else begin
      beat_valid <= 1'b0;
    end
  end

  assign beat = shift[METRIC_W-1:0];

endmodule
