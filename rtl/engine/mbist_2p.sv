// ============================================================================
// mbist_2p.sv : March C- test of the two-port register files
// ============================================================================
module mbist_2p #(
  parameter int MEMORIES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mbist_mode,

  output logic                   read_en,
  output logic [6:0]             read_addr,
  output logic                   write_en,
  output logic [6:0]             write_addr,
  output logic [63:0]            write_data,
  input  logic [MEMORIES*64-1:0] read_data,

  output logic                   done,
  output logic                   fail
);

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------
  // 0: up w0   1: up r0 w1   2: up r1 w0   3: down r0 w1   4: down r1 w0
  // 5: up r0   6: finished
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FINISHED     = 3'd6;

  logic [2:0] element;
  logic [6:0] addr;
  logic       write_phase;

  logic       element_reads;
  logic       element_writes_back;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       running;
  logic       last_addr;
  logic       addr_done;

  always_comb begin
    element_reads       = element != 3'd0;
    element_writes_back = element != 3'd0 && element != LAST_ELEMENT;
    element_down        = element == 3'd3 || element == 3'd4;
    read_value          = element == 3'd2 || element == 3'd4;
    write_value         = element == 3'd1 || element == 3'd3;
  end

  assign running   = mbist_mode && element != FINISHED;
  assign last_addr = element_down ? addr == 7'd0 : addr == 7'd127;
  assign addr_done = !element_writes_back || write_phase;

  // A read and its write-back take two ticks on one word before the next
  // word is read. Overlapping them would let the write-back and the read of
  // the neighbouring word share an edge and hide a coupling fault between
  // the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element     <= 3'd0;
      addr        <= 7'd0;
      write_phase <= 1'b0;
    end else if (running) begin
      write_phase <= element_writes_back && !write_phase;
      if (addr_done) begin
        if (last_addr) begin
          element <= element + 3'd1;
          addr    <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
        end else begin
          addr    <= element_down ? addr - 7'd1 : addr + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------
  assign read_en    = running && element_reads && !write_phase;
  assign read_addr  = addr;
  assign write_en   = running && (write_phase || !element_reads);
  assign write_addr = addr;
  assign write_data = {64{write_value}};

  // --------------------------------------------------------------------------
  // Check stage
  // --------------------------------------------------------------------------
  logic check;
  logic expect_value;
  logic last_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check      <= 1'b0;
      last_check <= 1'b0;
    end else begin
      check      <= read_en;
      last_check <= running && element == LAST_ELEMENT && last_addr;
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= read_value;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  logic mismatch;

  assign mismatch = read_data != {MEMORIES*64{expect_value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (check && mismatch) begin
        fail <= 1'b1;
      end
      if (last_check) begin
        done <= 1'b1;
      end
    end
  end

endmodule
