// ============================================================================
// xstate_tb.sv : unknown values on control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xstate_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam realtime CORE_PERIOD  = 1.176;
  localparam realtime REG_PERIOD   = 10.0;
  localparam realtime PT_PERIOD    = 1.0;
  localparam int      RESET_CYCLES = 4;
  localparam int      FUNC_CYCLES  = 14000;
  localparam int      BIST_CYCLES  = 3500;
  localparam int      SETTLE       = 30;
  localparam int      ACK_LIMIT    = 40;
  localparam int      SHOWN        = 10;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk_core;
  logic         clk_reg;
  logic         clk_pt;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         rst_pt_n;
  logic         smp_valid;
  logic         smp_ready;
  logic [7:0]   smp_data_i;
  logic [7:0]   smp_data_q;
  logic         pri_valid;
  logic         pri_ready;
  logic [23:0]  pri_llr;
  logic         ext_valid;
  logic         ext_ready;
  logic [23:0]  ext_llr;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pt_in_valid;
  logic [511:0] pt_in_data;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;
  logic         scan_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_done;
  logic         mbist_fail;

  ilvaite_bcjr dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .clk_pt       (clk_pt),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .rst_pt_n     (rst_pt_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data_i   (smp_data_i),
    .smp_data_q   (smp_data_q),
    .pri_valid    (pri_valid),
    .pri_ready    (pri_ready),
    .pri_llr      (pri_llr),
    .ext_valid    (ext_valid),
    .ext_ready    (ext_ready),
    .ext_llr      (ext_llr),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_mode   (mbist_mode),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  initial begin
    clk_pt = 1'b0;
    forever #(PT_PERIOD / 2) clk_pt = ~clk_pt;
  end

  // --------------------------------------------------------------------------
  // Static pins and resets
  // --------------------------------------------------------------------------
  // Every input is known from time 0. Each reset pin is low from time 0 for
  // exactly its minimum length, and its domain is checked from its release.
  bit core_checked = 1'b0;
  bit reg_checked  = 1'b0;
  bit pt_checked   = 1'b0;
  bit bist         = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    bist        = $test$plusargs("bist");
    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;
    rst_pt_n    = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    mbist_mode  = bist;
    smp_valid   = 1'b0;
    smp_data_i  = '0;
    smp_data_q  = '0;
    pri_valid   = 1'b0;
    pri_llr     = '0;
    ext_ready   = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    pt_in_valid = 1'b0;
    pt_in_data  = '0;
  end

  initial begin
    #(RESET_CYCLES * CORE_PERIOD);
    rst_core_n   = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * REG_PERIOD);
    rst_reg_n   = 1'b1;
    reg_checked = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * PT_PERIOD);
    rst_pt_n   = 1'b1;
    pt_checked = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  localparam int OUTPUTS = 7;

  int errors = 0;
  int checks = 0;
  int high [OUTPUTS];

  function automatic string name_of(input int output_index);
    case (output_index)
      0:       return "smp_ready";
      1:       return "pri_ready";
      2:       return "ext_valid";
      3:       return "mbist_done";
      4:       return "mbist_fail";
      5:       return "reg_ack";
      default: return "pt_out_valid";
    endcase
  endfunction

  task automatic check(input int output_index, input logic value);
    checks++;
    if (value === 1'b1)
      high[output_index]++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= SHOWN)
        $display("%t: %s is %b", $realtime, name_of(output_index), value);
    end
  endtask

  // Each output is sampled just before and halfway through every cycle of
  // its own clock.
  always @(clk_core) begin
    if (core_checked) begin
      check(0, smp_ready);
      check(1, pri_ready);
      check(2, ext_valid);
      check(3, mbist_done);
      check(4, mbist_fail);
    end
  end

  always @(clk_reg) begin
    if (reg_checked)
      check(5, reg_ack);
  end

  always @(clk_pt) begin
    if (pt_checked)
      check(6, pt_out_valid);
  end

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  // Known random values, with valid held until the transfer. Samples start
  // once two passes a frame are set, so that a frame is filled, its first
  // pass runs on zero priors and its second takes priors within the run.
  bit samples_on = 1'b0;

  always @(negedge clk_core) begin
    if (core_checked) begin
      if (!smp_valid || smp_ready) begin
        smp_valid  = samples_on;
        smp_data_i = $urandom;
        smp_data_q = $urandom;
      end
      if (!pri_valid || pri_ready) begin
        pri_valid = $urandom_range(1);
        pri_llr   = $urandom;
      end
      ext_ready = $urandom_range(15) != 0;
    end
  end

  always @(negedge clk_pt) begin
    if (pt_checked) begin
      pt_in_valid = $urandom_range(1);
      for (int word = 0; word < 16; word++)
        pt_in_data[32 * word +: 32] = $urandom;
    end
  end

  // A write of PASS_CFG, then reads and writes of the ID, PASS_CFG and
  // STATUS registers, four-phase.
  int accesses = 0;

  initial begin
    wait (reg_checked);
    forever begin
      int waited;
      @(negedge clk_reg);
      reg_write = accesses == 0 || $urandom_range(1);
      case (accesses == 0 ? 1 : $urandom_range(2))
        0:       reg_addr = 16'h0000;
        1:       reg_addr = 16'h0001;
        default: reg_addr = 16'h0010;
      endcase
      reg_wdata = 32'h0001_0602 | (32'($urandom_range(1)) << 8);
      reg_req   = 1'b1;
      waited    = 0;
      while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
        @(negedge clk_reg);
        waited++;
      end
      reg_req = 1'b0;
      if (reg_ack !== 1'b1) begin
        errors++;
        if (errors <= SHOWN)
          $display("%t: no reg_ack within %0d cycles", $realtime, ACK_LIMIT);
      end
      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
        @(negedge clk_reg);
        waited++;
      end
      accesses++;
      if (accesses == 1) begin
        repeat (SETTLE) @(negedge clk_reg);
        samples_on = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // End
  // --------------------------------------------------------------------------
  initial begin
    wait (core_checked && reg_checked && pt_checked);
    repeat (bist ? BIST_CYCLES : FUNC_CYCLES) @(posedge clk_core);
    $display("mode %s, %0d samples checked, %0d register accesses, mbist_done %b",
             bist ? "bist" : "func", checks, accesses, mbist_done);
    for (int index = 0; index < OUTPUTS; index++)
      $display("  %-13s high in %0d samples", name_of(index), high[index]);
    if (errors == 0 && checks > 0)
      $display("XSTATE PASS");
    else
      $display("XSTATE FAIL (%0d unknown samples or missing acknowledges)", errors);
    $finish;
  end

endmodule
