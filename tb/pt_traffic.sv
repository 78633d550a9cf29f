// ============================================================================
// pt_traffic.sv : pass-through traffic source and checker
// ============================================================================
`timescale 1ns/1ps

module pt_traffic (
  output logic         clk_pt,
  input  logic         rst_pt_n,
  output logic         pt_in_valid,
  output logic [511:0] pt_in_data,
  input  logic         pt_out_valid,
  input  logic [511:0] pt_out_data
);

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------
  localparam realtime PERIOD  = 1.0;
  localparam realtime START   = 0.21;
  localparam realtime DRIVE   = 0.3;
  localparam realtime GUARD   = 0.025;
  localparam int      LATENCY = 2;
  localparam int      DEPTH   = 8;

  int      errors     = 0;
  bit      judge      = 1'b0;
  int      valid_pct  = 100;
  int      latency    = -1;
  longint  cycle      = 0;
  longint  checked    = 0;
  int      since_reset = 0;

  // Checks from a release until a missing beat counts as lost: the pin
  // release, two synchronizer edges and one edge for the stage flops. With
  // scan_mode set the synchronizer is bypassed, so its two edges drop out.
  int      recovery    = 5;

  // The edge check is off while scan_mode bypasses the synchronizer.
  bit      edge_check  = 1'b1;
  realtime rise_ns     = 0.0;

  // inputs in force at each rising edge, by edge number
  logic         history_valid [DEPTH];
  logic [511:0] history_data  [DEPTH];

  // the valid stages reset at the second or third edge after the pin falls
  reset_watch u_reset ();

  // --------------------------------------------------------------------------
  // Clock, stimulus and check
  // --------------------------------------------------------------------------
  initial begin
    clk_pt      = 1'b0;
    pt_in_valid = 1'b0;
    pt_in_data  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      history_valid[i] = 1'b0;
      history_data[i]  = '0;
    end
    #(START);
    forever begin
      clk_pt = 1'b1;
      cycle++;
      u_reset.count_edge(rst_pt_n);
      #(DRIVE);
      drive();
      #(PERIOD / 2 - DRIVE);
      clk_pt = 1'b0;
      #(PERIOD / 2 - GUARD);
      check();
      #(GUARD);
    end
  end

  function automatic void complain(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns pt: %s", $realtime, text);
    end
  endfunction

  always @(posedge clk_pt) begin
    rise_ns = $realtime;
  end

  always @(pt_out_valid or pt_out_data) begin
    if (judge && u_reset.armed && edge_check && $realtime != rise_ns) begin
      complain($sformatf("pt_out_valid %0b or pt_out_data changed %0.3f ns after the clk_pt edge",
                         pt_out_valid, $realtime - rise_ns));
    end
  end

  // new beat for the next edge
  function automatic void drive();
    int slot;
    pt_in_valid = ($urandom_range(99) < valid_pct);
    for (int word = 0; word < 16; word++) begin
      pt_in_data[32 * word +: 32] = $urandom;
    end
    slot = int'((cycle + 1) % DEPTH);
    history_valid[slot] = pt_in_valid;
    history_data[slot]  = pt_in_data;
  endfunction

  // output just before edge number cycle + 1 against the input of edge cycle - 1
  function automatic void check();
    int slot;
    slot = int'((cycle + 1 - LATENCY) % DEPTH);
    if (!rst_pt_n) begin
      since_reset = 0;
    end else if (since_reset < 1000) begin
      since_reset++;
    end
    if (!judge || !u_reset.armed || cycle < DEPTH) begin
      return;
    end
    if (u_reset.quiet(rst_pt_n) && pt_out_valid) begin
      complain("pt_out_valid is high with the pass-through in reset");
    end
    if (!rst_pt_n) begin
      return;
    end
    if (pt_out_valid && latency < 0) begin
      measure();
    end
    if (pt_out_valid) begin
      if (!history_valid[slot]) begin
        complain("pt_out_valid is high with no beat sent two cycles earlier");
      end else if (pt_out_data != history_data[slot]) begin
        complain("pt_out_data differs from the beat sent two cycles earlier");
      end else begin
        checked++;
      end
    end else if (history_valid[slot] && since_reset >= recovery) begin
      complain("a pass-through beat was lost");
    end
  endfunction

  // delay of the first beat out, found by its random data
  function automatic void measure();
    for (int delay = 0; delay < DEPTH - 1; delay++) begin
      int slot;
      slot = int'((cycle + 1 - delay) % DEPTH);
      if (history_valid[slot] && history_data[slot] == pt_out_data) begin
        latency = delay;
        return;
      end
    end
  endfunction

endmodule
