// ============================================================================
// reg_file_tb.sv : register port and register file
// ============================================================================
`timescale 1ns / 1ps

module reg_file_tb;

  logic         clk = 1'b0;
  logic         rst_pin = 1'b0;
  logic         rst_n;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         file_write;
  logic [15:0]  file_addr;
  logic [31:0]  file_wdata;
  logic [31:0]  file_rdata;
  logic [216:0] settings;
  logic [57:0]  status;

  reset_sync u_rst (.clk(clk), .rst_in_n(rst_pin), .scan_mode(1'b0), .rst_out_n(rst_n));

  reg_port u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .file_write (file_write),
    .file_addr  (file_addr),
    .file_wdata (file_wdata),
    .file_rdata (file_rdata)
  );

  reg_file u_file (
    .clk      (clk),
    .rst_n    (rst_n),
    .write    (file_write),
    .addr     (file_addr),
    .wdata    (file_wdata),
    .rdata    (file_rdata),
    .settings (settings),
    .status   (status)
  );

  always #5.0 clk = ~clk;

  int          errors = 0;
  logic [31:0] shadow [16];
  logic [31:0] mask   [16];

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endtask

  // reg_rdata is 0 whenever reg_ack is low
  always @(posedge clk) begin
    if (!reg_ack && reg_rdata !== '0) begin
      fail("read data without acknowledge");
    end
  end

  // host, four-phase; returns the read data
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(posedge clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!reg_ack && waited < 20);
    if (waited < 2) begin
      fail("acknowledge in the cycle of the request");
    end
    if (!reg_ack) begin
      fail("no acknowledge");
    end
    rdata = reg_rdata;
    #1;
    reg_req = 1'b0;
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack && waited < 20);
    if (reg_ack) begin
      fail("acknowledge stuck");
    end
  endtask

  function automatic logic [31:0] expect_read(input logic [15:0] addr);
    case (addr)
      16'h0000: return 32'h1C7B_0001;
      16'h0010: return {6'd0, status[25:0]};
      16'h0011: return status[57:26];
      default:  return (addr < 16) ? shadow[addr] : 32'd0;
    endcase
  endfunction

  task automatic load_defaults();
    for (int a = 0; a < 16; a++) begin
      shadow[a] = '0;
      mask[a]   = '0;
    end
    shadow[1] = 32'h0001_0601;
    shadow[2] = 32'h40;
    shadow[4] = 32'h40;
    shadow[6] = 32'h40;
    shadow[8] = 32'h40;
    mask[1] = 32'h0001_0F0F;
    mask[2] = '1;
    mask[3] = '1;
    mask[4] = '1;
    mask[5] = '1;
    mask[6] = '1;
    mask[7] = 32'hFF;
    mask[8] = '1;
    mask[9] = 32'hFF;
  endtask

  initial begin
    logic [31:0] q;
    status = {$urandom, $urandom};
    load_defaults();
    #33 rst_pin = 1'b1;
    repeat (3) @(posedge clk);

    // defaults
    for (int a = 0; a < 20; a++) begin
      access(1'b0, 16'(a), 0, q);
      if (q !== expect_read(16'(a))) begin
        fail($sformatf("default of %h is %h, expected %h", a, q, expect_read(16'(a))));
      end
    end

    // random traffic, writes to every address including read-only and unmapped
    for (int n = 0; n < 3000; n++) begin
      logic [15:0] addr;
      logic [31:0] data;
      addr = ($urandom_range(0, 9) == 0) ? 16'($urandom) : 16'($urandom_range(0, 20));
      data = $urandom;
      if ($urandom_range(0, 1) == 0) begin
        access(1'b1, addr, data, q);
        if (q !== '0) begin
          fail("read data on a write");
        end
        if (addr < 16) begin
          shadow[addr] = data & mask[addr];
        end
        if (addr == 16'h0010 || addr == 16'h0011) begin
          status = {$urandom, $urandom};
        end
      end else begin
        access(1'b0, addr, 0, q);
        if (q !== expect_read(addr)) begin
          fail($sformatf("read of %h is %h, expected %h", addr, q, expect_read(addr)));
        end
      end
    end

    // settings word follows the registers
    if (settings !== {shadow[9][7:0], shadow[8], shadow[7][7:0], shadow[6],
                      shadow[5], shadow[4], shadow[3], shadow[2],
                      shadow[1][16], shadow[1][11:8], shadow[1][3:0]}) begin
      fail("settings word");
    end

    // reset in the middle of an access drops the acknowledge at once
    @(posedge clk);
    #1;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = 16'h0002;
    reg_wdata = 32'h1234_5678;
    while (!reg_ack) @(posedge clk);
    #2 rst_pin = 1'b0;
    #0.1;
    if (reg_ack || reg_rdata !== '0) begin
      fail("acknowledge held in reset");
    end
    reg_req = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_pin = 1'b1;
    repeat (3) @(posedge clk);
    load_defaults();
    for (int a = 0; a < 12; a++) begin
      access(1'b0, 16'(a), 0, q);
      if (q !== expect_read(16'(a))) begin
        fail($sformatf("after reset %h is %h, expected %h", a, q, expect_read(16'(a))));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
