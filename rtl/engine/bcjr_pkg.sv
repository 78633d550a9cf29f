// ============================================================================
// bcjr_pkg.sv : engine widths, latencies and max* table
// ============================================================================
package bcjr_pkg;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int METRIC_W = 12;
  localparam int GAMMA_W  = 9;
  localparam int EXP_W    = 11;
  localparam int SUM_W    = 14;

  // --------------------------------------------------------------------------
  // Pipeline latencies in ticks
  // --------------------------------------------------------------------------
  localparam int BM_LATENCY  = 3;
  localparam int LLR_LATENCY = 6;

  // Warm-up and backward of slot s start in tick 64 s + REC_OFFSET. The
  // offset must lie in BM_LATENCY + 4 .. BM_LATENCY + 9: below, the warm-up
  // reads the last word of its window before it is written; above, window
  // w + 4 overwrites the first word of window w before the backward reads it.
  // The lowest value is taken. It is written as a number because the reference
  // model reads it from this file.
  localparam int REC_OFFSET  = 7;

  // --------------------------------------------------------------------------
  // Branch metric clipping
  // --------------------------------------------------------------------------
  function automatic int trellis_memory(input int states);
    return $clog2(states);
  endfunction

  // Largest cost for which (nu + 1) * CLIP + 6 * nu still fits below 2048.
  function automatic int metric_clip(input int states);
    return (2047 - 6 * trellis_memory(states)) / (trellis_memory(states) + 1);
  endfunction

  function automatic int channel_clip(input int states);
    return metric_clip(states) - 128;
  endfunction

  // Smallest distance whose square, shifted right by shift, exceeds the
  // channel clip; 256 and above means that no 8-bit distance is clipped.
  function automatic logic [8:0] clip_threshold(input int states, input int shift);
    int limit;
    int distance;
    limit    = (channel_clip(states) + 1) << shift;
    distance = 0;
    while (distance * distance < limit && distance < 511) begin
      distance = distance + 1;
    end
    return 9'(distance);
  endfunction

  function automatic logic [16*9-1:0] clip_thresholds(input int states);
    logic [16*9-1:0] table_bits;
    for (int shift = 0; shift < 16; shift++) begin
      table_bits[9*shift +: 9] = clip_threshold(states, shift);
    end
    return table_bits;
  endfunction

  // --------------------------------------------------------------------------
  // max* correction, round(8 * ln(1 + exp(-d / 8)))
  // --------------------------------------------------------------------------
  function automatic logic [2:0] maxstar_lut(input logic [15:0] distance);
    if (distance == 16'd0) begin
      return 3'd6;
    end else if (distance <= 16'd2) begin
      return 3'd5;
    end else if (distance <= 16'd4) begin
      return 3'd4;
    end else if (distance <= 16'd8) begin
      return 3'd3;
    end else if (distance <= 16'd12) begin
      return 3'd2;
    end else if (distance <= 16'd21) begin
      return 3'd1;
    end else begin
      return 3'd0;
    end
  endfunction

  // Correction taken from the low five bits of a two's complement difference
  // whose upper bits are all zero (upper_zero) or all one (upper_ones).
  function automatic logic [2:0] maxstar_lut_low(
    input logic [4:0] low,
    input logic       upper_zero,
    input logic       upper_ones
  );
    logic [2:0] positive;
    logic [2:0] negative;
    positive = maxstar_lut({11'd0, low});
    negative = maxstar_lut(16'd32 - {11'd0, low});
    if (upper_zero) begin
      return positive;
    end else if (upper_ones) begin
      return negative;
    end else begin
      return 3'd0;
    end
  endfunction

endpackage
