// ============================================================================
// reset_sync.sv : synchronous assertion and release
// ============================================================================
// The pin is sampled by two flops of the domain's own clock, so the domain
// enters and leaves reset at an edge of that clock, and every output that
// the reset forces low changes only at an edge. The first stage can go
// metastable on either transition and has a full cycle to settle.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta   <= rst_in_n;
    sync_q <= meta;
  end

  // scan bypass keeps the reset controllable from the pin
  assign rst_out_n = scan_mode ? rst_in_n : sync_q;

endmodule
