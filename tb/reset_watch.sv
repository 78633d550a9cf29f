// ============================================================================
// reset_watch.sv : clock edges counted around one reset pin
// ============================================================================
`timescale 1ns/1ps

module reset_watch;

  // edges since the pin last changed; armed once a reset has acted
  int low_edges  = 0;
  int high_edges = 0;
  bit armed      = 1'b0;

  // The owner passes the pin level from its own clock process, so the counts
  // change in step with its other checks and no port adds a delta cycle.
  function automatic void count_edge(input logic rst_n);
    if (rst_n) begin
      low_edges = 0;
      if (high_edges < 1000) begin
        high_edges++;
      end
    end else begin
      high_edges = 0;
      low_edges++;
      if (low_edges >= 3) begin
        armed = 1'b1;
      end
    end
  endfunction

  // in reset from the second or third edge after the fall to the second or
  // third after the rise
  function automatic bit quiet(input logic rst_n);
    return rst_n ? high_edges < 2 : low_edges >= 3;
  endfunction

endmodule
