// ============================================================================
// mbist_1p.sv : March C- on the frame buffer and BIST result collection
// ============================================================================
module mbist_1p (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,

  // shared access to the four macros
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_bit,
  input  logic [255:0] rd_ia,
  input  logic [255:0] rd_qa,
  input  logic [255:0] rd_ib,
  input  logic [255:0] rd_qb,

  // partition results
  input  logic [3:0]   eng_done,
  input  logic [3:0]   eng_fail,

  output logic         mbist_done,
  output logic         mbist_fail
);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic [7:0] addr;
  logic       write_phase;
  logic       running;
  logic       finished;
  logic [1:0] drain;
  logic       element_down;
  logic       element_read;
  logic       element_write;
  logic       read_value;
  logic       write_value;
  logic       addr_last;
  logic       step_write;

  logic       check_1;
  logic       check_2;
  logic       expect_1;
  logic       expect_2;
  logic [3:0] mismatch;
  logic       own_fail;
  logic [3:0] eng_done_q;
  logic [3:0] eng_fail_q;

  // --------------------------------------------------------------------------
  // Element decode
  // --------------------------------------------------------------------------
  assign element_down  = (element == 3'd3) || (element == 3'd4);
  assign element_read  = (element != 3'd0);
  assign element_write = (element != LAST_ELEMENT);
  assign read_value    = (element == 3'd2) || (element == 3'd4);
  assign write_value   = (element == 3'd1) || (element == 3'd3);
  assign addr_last     = element_down ? (addr == 8'd0) : (addr == 8'd255);

  // this cycle issues the write of the address, else its read
  assign step_write    = !element_read || write_phase;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      element     <= '0;
      addr        <= '0;
      write_phase <= 1'b0;
      running     <= 1'b1;
      finished    <= 1'b0;
      drain       <= '0;
    end else if (running) begin
      if (step_write || !element_write) begin
        write_phase <= 1'b0;
        if (addr_last) begin
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
          end else begin
            element <= element + 1'b1;
            addr    <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end
        end else begin
          addr <= element_down ? addr - 1'b1 : addr + 1'b1;
        end
      end else begin
        write_phase <= 1'b1;
      end
    end else if (!finished) begin
      drain    <= drain + 1'b1;
      finished <= (drain == 2'd3);
    end
  end

  // macro access, registered
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      bist_ce <= running;
      bist_we <= running && step_write && element_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= addr;
    bist_bit  <= write_value;
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // A read issued in one cycle returns its word in the next. The backgrounds
  // are solid, so a word is checked by an AND or an OR of its bits.
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
    end else begin
      check_1 <= running && !step_write;
      check_2 <= check_1;
    end
  end

  always_ff @(posedge clk) begin
    expect_1 <= read_value;
    expect_2 <= expect_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      mismatch <= '0;
      own_fail <= 1'b0;
    end else begin
      mismatch[0] <= check_2 && (expect_2 ? !(&rd_ia) : (|rd_ia));
      mismatch[1] <= check_2 && (expect_2 ? !(&rd_qa) : (|rd_qa));
      mismatch[2] <= check_2 && (expect_2 ? !(&rd_ib) : (|rd_ib));
      mismatch[3] <= check_2 && (expect_2 ? !(&rd_qb) : (|rd_qb));
      own_fail    <= own_fail || (mismatch != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      eng_done_q <= '0;
      eng_fail_q <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      eng_done_q <= eng_done;
      eng_fail_q <= eng_fail;
      mbist_done <= mbist_done || (finished && (eng_done_q == '1));
      mbist_fail <= mbist_fail || own_fail || (eng_fail_q != '0);
    end
  end

endmodule
