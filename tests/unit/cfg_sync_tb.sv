// ============================================================================
// cfg_sync_tb.sv : settings and status crossing under resets
// ============================================================================
`timescale 1ns / 1ps

module cfg_sync_tb;

  localparam int SETTINGS_W = 217;
  localparam int STATUS_W   = 58;
  localparam realtime CORE_PERIOD = 1.176;

  logic                  clk_reg  = 1'b0;
  logic                  clk_core = 1'b0;
  logic                  rst_reg_pin  = 1'b0;
  logic                  rst_core_pin = 1'b0;
  logic                  reg_rst_n;
  logic                  core_rst_n;
  logic [SETTINGS_W-1:0] settings_reg = '0;
  logic [STATUS_W-1:0]   status_reg;
  logic [SETTINGS_W-1:0] settings_core;
  logic                  copy_valid;
  logic [STATUS_W-1:0]   status_core = '0;

  reset_sync u_rst_reg  (.clk(clk_reg),  .rst_in_n(rst_reg_pin),  .scan_mode(1'b0), .rst_out_n(reg_rst_n));
  reset_sync u_rst_core (.clk(clk_core), .rst_in_n(rst_core_pin), .scan_mode(1'b0), .rst_out_n(core_rst_n));

  cfg_sync dut (
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .settings_reg  (settings_reg),
    .status_reg    (status_reg),
    .settings_core (settings_core),
    .copy_valid    (copy_valid),
    .status_core   (status_core)
  );

  always #5.0 clk_reg = ~clk_reg;

  initial begin
    #0.37;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  int      errors = 0;
  int      core_captures = 0;
  int      reg_captures = 0;
  realtime settings_margin = 1.0e9;
  realtime status_margin = 1.0e9;
  realtime settings_change = 0;
  realtime status_change = 0;
  bit      frozen = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Held words stay still for a core period before they are captured
  // --------------------------------------------------------------------------
  logic [SETTINGS_W-1:0] settings_last;
  logic [STATUS_W-1:0]   status_last;

  always @(posedge clk_reg) begin
    #0.01;
    if (dut.settings_shadow !== settings_last) begin
      settings_change = $realtime - 0.01;
    end
    settings_last = dut.settings_shadow;
  end

  always @(posedge clk_core) begin
    #0.01;
    if (dut.status_shadow !== status_last) begin
      status_change = $realtime - 0.01;
    end
    status_last = dut.status_shadow;
  end

  always @(posedge clk_core) begin
    if (core_rst_n && dut.settings_req_core && !dut.settings_ack) begin
      core_captures++;
      if ($realtime - settings_change < settings_margin) settings_margin = $realtime - settings_change;
      if ($realtime - settings_change < CORE_PERIOD) begin
        fail("settings word captured while it moves");
      end
    end
  end

  always @(posedge clk_reg) begin
    if (reg_rst_n && dut.status_req_reg && !dut.status_ack) begin
      reg_captures++;
      if ($realtime - status_change < status_margin) status_margin = $realtime - status_change;
      if ($realtime - status_change < CORE_PERIOD) begin
        fail("status word captured while it moves");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------
  always @(posedge clk_reg) begin
    if (!frozen && $urandom_range(0, 99) < 5) begin
      for (int i = 0; i < SETTINGS_W; i += 32) begin
        settings_reg[i +: 32] <= $urandom;
      end
    end
  end

  // status moves often, as the frame counters do
  always @(posedge clk_core) begin
    if (!frozen && $urandom_range(0, 99) < 30) begin
      status_core <= {$urandom, $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // Settled checks
  // --------------------------------------------------------------------------
  task automatic check_settled(input string when);
    logic [SETTINGS_W-1:0] want_settings;
    logic [STATUS_W-1:0]   want_status;
    frozen = 1'b1;
    #20;
    want_settings = settings_reg;
    want_status   = status_core;
    #400;
    if (!copy_valid) begin
      fail({"no settings copy ", when});
    end
    if (settings_core !== want_settings) begin
      fail({"settings copy stale ", when});
    end
    if (status_reg !== want_status) begin
      fail({"status stale ", when});
    end
    frozen = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int runs;
    if (!$value$plusargs("runs=%d", runs)) runs = 2000;

    #23 rst_reg_pin = 1'b1;
    #7  rst_core_pin = 1'b1;
    check_settled("after start");

    for (int n = 0; n < runs; n++) begin
      int which;
      realtime wait_ns;
      wait_ns = $urandom_range(0, 2000) / 10.0;
      #(wait_ns);
      which = $urandom_range(0, 2);

      // core reset: copy_valid falls and comes back with a fresh copy
      if (which != 1) begin
        rst_core_pin = 1'b0;
        #(CORE_PERIOD * (4 + $urandom_range(0, 6)) + $urandom_range(0, 100) / 100.0);
        if (copy_valid) begin
          fail("copy valid during core reset");
        end
        rst_core_pin = 1'b1;
      end

      // register reset: status reads 0 until a transfer lands
      if (which != 0) begin
        #($urandom_range(0, 30));
        rst_reg_pin = 1'b0;
        #(10.0 * (4 + $urandom_range(0, 3)) + $urandom_range(0, 100) / 10.0);
        if (status_reg !== '0) begin
          fail("status not cleared by register reset");
        end
        rst_reg_pin = 1'b1;
      end

      check_settled($sformatf("after reset %0d", n));
    end

    $display("%0d core captures, %0d register captures", core_captures, reg_captures);
    $display("least age of a captured word: settings %0.3f ns, status %0.3f ns", settings_margin, status_margin);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
