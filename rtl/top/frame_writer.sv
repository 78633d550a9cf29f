// ============================================================================
// frame_writer.sv : packs whitened samples into frame buffer words
// ============================================================================
module frame_writer (
  input  logic         clk,
  input  logic         rst_n,

  // whitened samples, both rails in step
  input  logic         in_valid_i,
  input  logic         in_valid_q,
  input  logic [7:0]   in_i,
  input  logic [7:0]   in_q,

  // bank being filled
  input  logic         fill_sel,

  // frame buffer write, one enable for each bank
  output logic [1:0]   wr_en,
  output logic [7:0]   wr_addr,
  output logic [255:0] word_i,
  output logic [255:0] word_q,

  // the last word of the frame is written in this cycle
  output logic         frame_written
);

  localparam logic [7:0] LAST_WORD = 8'd253;
  localparam logic [4:0] LAST_LANE = 5'd3;

  logic [4:0] lane;
  logic [7:0] word;
  logic       word_end;
  logic       frame_end;

  // --------------------------------------------------------------------------
  // Position in the frame
  // --------------------------------------------------------------------------
  // Sample 8,099 is lane 3 of word 253.
  assign frame_end = (word == LAST_WORD) && (lane == LAST_LANE);
  assign word_end  = (lane == 5'd31) || frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
      word <= '0;
    end else if (in_valid_i) begin
      if (frame_end) begin
        lane <= '0;
        word <= '0;
      end else begin
        lane <= lane + 1'b1;
        word <= word + {7'd0, word_end};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word registers
  // --------------------------------------------------------------------------
  // Lane 0 clears the rest of the word, so the lanes after sample 8,099 are 0.
  always_ff @(posedge clk) begin
    if (in_valid_i) begin
      for (int k = 0; k < 32; k++) begin
        if (lane == 5'(k)) begin
          word_i[8*k +: 8] <= in_i;
          word_q[8*k +: 8] <= in_q;
        end else if (lane == 5'd0) begin
          word_i[8*k +: 8] <= 8'd0;
          word_q[8*k +: 8] <= 8'd0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write request
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en         <= 2'b00;
      frame_written <= 1'b0;
    end else begin
      wr_en         <= {2{in_valid_i & word_end}} & {fill_sel, ~fill_sel};
      frame_written <= in_valid_i & frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_i && word_end) begin
      wr_addr <= word;
    end
  end

  // The checks start once the reset has acted. The synchronizer asserts it
  // two or three edges after power-up, and until then the flops hold their
  // power-up values.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // The two filters run from one accept signal.
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (in_valid_i == in_valid_q) else $error("frame_writer: rails out of step");
    end
  end

endmodule
