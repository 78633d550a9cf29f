// ============================================================================
// frame_reader.sv : feeds each engine one buffered sample a tick
// ============================================================================
module frame_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // pass control
  input  logic         prime,
  input  logic         act_sel,
  input  logic         step,
  output logic         primed,

  // frame buffer read, one enable for each bank
  output logic [1:0]   rd_en,
  output logic [7:0]   rd_addr,
  input  logic [255:0] rd_ia,
  input  logic [255:0] rd_ib,
  input  logic [255:0] rd_qa,
  input  logic [255:0] rd_qb,

  // engine e takes bits 8e+7..8e
  output logic [31:0]  eng_smp
);

  // Engines 0 and 2 start at rail sample 0, engines 1 and 3 at 4,050, which
  // is lane 18 of word 126. The two quarters of a rail cross word boundaries
  // 14 ticks apart, so their reads of the shared macro never meet.
  localparam logic [7:0] LEFT_WORD   = 8'd0;
  localparam logic [7:0] RIGHT_WORD  = 8'd126;
  localparam logic [4:0] RIGHT_LANE  = 5'd18;
  localparam logic [7:0] LEFT_LAST   = 8'd126;
  localparam logic [7:0] RIGHT_LAST  = 8'd253;
  localparam logic [4:0] FETCH_LANE  = 5'd29;

  logic [1:0]   prime_phase;
  logic         prime_busy;
  logic [255:0] rd_i;
  logic [255:0] rd_q;

  logic [4:0]   left_lane;
  logic [7:0]   left_word;
  logic [4:0]   right_lane;
  logic [7:0]   right_word;
  logic         left_load;
  logic         right_load;
  logic         left_fetch;
  logic         right_fetch;

  logic [255:0] word_0;
  logic [255:0] word_1;
  logic [255:0] word_2;
  logic [255:0] word_3;
  logic         gclk_0;
  logic         gclk_1;
  logic         gclk_2;
  logic         gclk_3;

  assign rd_i = act_sel ? rd_ib : rd_ia;
  assign rd_q = act_sel ? rd_qb : rd_qa;

  // --------------------------------------------------------------------------
  // Prime: first word of each quarter
  // --------------------------------------------------------------------------
  // Phase 1 reads word 0, phase 2 loads it and reads word 126, phase 3 loads
  // word 126.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime_phase <= 2'd0;
      prime_busy  <= 1'b0;
      primed      <= 1'b0;
    end else begin
      if (prime) begin
        primed <= 1'b0;
      end else if (prime_busy && prime_phase == 2'd3) begin
        primed <= 1'b1;
      end
      if (prime) begin
        prime_phase <= 2'd1;
        prime_busy  <= 1'b1;
      end else if (prime_busy) begin
        prime_phase <= prime_phase + 2'd1;
        prime_busy  <= (prime_phase != 2'd3);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tick position
  // --------------------------------------------------------------------------
  assign left_load   = (prime_busy && prime_phase == 2'd2) || (step && left_lane == 5'd31);
  assign right_load  = (prime_busy && prime_phase == 2'd3) || (step && right_lane == 5'd31);
  assign left_fetch  = step && (left_lane == FETCH_LANE) && (left_word < LEFT_LAST);
  assign right_fetch = step && (right_lane == FETCH_LANE) && (right_word < RIGHT_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_lane  <= '0;
      left_word  <= '0;
      right_lane <= '0;
      right_word <= '0;
    end else begin
      if (prime_busy && prime_phase == 2'd2) begin
        left_lane <= '0;
        left_word <= LEFT_WORD;
      end else if (step) begin
        left_lane <= left_lane + 1'b1;
        left_word <= left_word + {7'd0, left_lane == 5'd31};
      end
      if (prime_busy && prime_phase == 2'd3) begin
        right_lane <= RIGHT_LANE;
        right_word <= RIGHT_WORD;
      end else if (step) begin
        right_lane <= right_lane + 1'b1;
        right_word <= right_word + {7'd0, right_lane == 5'd31};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer reads
  // --------------------------------------------------------------------------
  // A fetch at lane 29 leaves the word on the macro output by the time lane
  // 31 is passed on, whatever the stalls in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 2'b00;
    end else begin
      rd_en <= {2{prime || (prime_busy && prime_phase == 2'd1) || left_fetch || right_fetch}}
               & {act_sel, ~act_sel};
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      rd_addr <= LEFT_WORD;
    end else if (prime_busy && prime_phase == 2'd1) begin
      rd_addr <= RIGHT_WORD;
    end else if (left_fetch) begin
      rd_addr <= left_word + 8'd1;
    end else if (right_fetch) begin
      rd_addr <= right_word + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Word registers, gated
  // --------------------------------------------------------------------------
  clock_gate u_cg_word_0 (.clk(clk), .en(left_load | ~rst_n),  .test_en(scan_en), .gclk(gclk_0));
  clock_gate u_cg_word_1 (.clk(clk), .en(right_load | ~rst_n), .test_en(scan_en), .gclk(gclk_1));
  clock_gate u_cg_word_2 (.clk(clk), .en(left_load | ~rst_n),  .test_en(scan_en), .gclk(gclk_2));
  clock_gate u_cg_word_3 (.clk(clk), .en(right_load | ~rst_n), .test_en(scan_en), .gclk(gclk_3));

  always_ff @(posedge gclk_0) begin
    word_0 <= rd_i;
  end

  always_ff @(posedge gclk_1) begin
    word_1 <= rd_i;
  end

  always_ff @(posedge gclk_2) begin
    word_2 <= rd_q;
  end

  always_ff @(posedge gclk_3) begin
    word_3 <= rd_q;
  end

  // --------------------------------------------------------------------------
  // Engine samples
  // --------------------------------------------------------------------------
  // eng_smp holds the sample of the current tick and moves on as it ends.
  always_ff @(posedge clk) begin
    if (left_load) begin
      eng_smp[7:0]   <= rd_i[7:0];
      eng_smp[23:16] <= rd_q[7:0];
    end else if (step) begin
      eng_smp[7:0]   <= word_0[8*(left_lane + 5'd1) +: 8];
      eng_smp[23:16] <= word_2[8*(left_lane + 5'd1) +: 8];
    end
    if (right_load) begin
      eng_smp[15:8]  <= prime_busy ? rd_i[8*RIGHT_LANE +: 8] : rd_i[7:0];
      eng_smp[31:24] <= prime_busy ? rd_q[8*RIGHT_LANE +: 8] : rd_q[7:0];
    end else if (step) begin
      eng_smp[15:8]  <= word_1[8*(right_lane + 5'd1) +: 8];
      eng_smp[31:24] <= word_3[8*(right_lane + 5'd1) +: 8];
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

  // Left and right fetches fall on different ticks.
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(left_fetch && right_fetch)) else $error("frame_reader: fetch collision");
    end
  end

endmodule
