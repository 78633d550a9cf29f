// ============================================================================
// reg_host.sv : register port host and protocol monitor
// ============================================================================
`timescale 1ns/1ps

module reg_host (
  output logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------
  localparam realtime PERIOD    = 10.0;
  localparam realtime START     = 0.37;
  localparam realtime DRIVE     = 3.0;
  localparam realtime GUARD     = 0.025;
  // reg_req is first seen at the edge after it rises, and reg_ack may follow
  // one to four cycles later; a reset adds the two synchronizer edges
  localparam int      ACK_LIMIT = 6;
  localparam int      RESET_ALLOWANCE = 3;

  int      errors     = 0;
  bit      judge      = 1'b0;
  bit      idle_noise = 1'b1;
  longint  accesses   = 0;

  realtime rise_ns    = 0.0;

  // values seen just before the latest rising edge
  logic        seen_rst_n;
  logic        seen_req;
  logic        seen_ack;
  logic [31:0] seen_rdata;
  logic        last_rst_n;
  logic        last_req;
  logic        last_ack;

  event sampled;
  event driven;

  // --------------------------------------------------------------------------
  // Clock, sampling and drive points
  // --------------------------------------------------------------------------
  initial begin
    clk_reg    = 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    last_rst_n = 1'b1;
    last_req   = 1'b0;
    last_ack   = 1'b0;
    seen_rst_n = 1'b1;
    seen_req   = 1'b0;
    seen_ack   = 1'b0;
    seen_rdata = '0;
    #(START);
    forever begin
      clk_reg = 1'b1;
      u_reset.count_edge(rst_reg_n);
      #(DRIVE);
      -> driven;
      #(PERIOD / 2 - DRIVE);
      clk_reg = 1'b0;
      #(PERIOD / 2 - GUARD);
      sample();
      -> sampled;
      #(GUARD);
    end
  end

  function automatic void complain(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns reg: %s", $realtime, text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------
  reset_watch u_reset ();

  // in reset from the second edge after the fall to the second after the rise
  function automatic bit entered();
    return rst_reg_n ? (u_reset.armed && u_reset.high_edges < 2) : u_reset.low_edges >= 2;
  endfunction

  // --------------------------------------------------------------------------
  // Output edges
  // --------------------------------------------------------------------------
  always @(posedge clk_reg) begin
    rise_ns = $realtime;
  end

  always @(reg_ack or reg_rdata) begin
    if (judge && u_reset.armed && $realtime != rise_ns) begin
      complain($sformatf("reg_ack %0b reg_rdata 0x%08h changed %0.3f ns after the clk_reg edge",
                         reg_ack, reg_rdata, $realtime - rise_ns));
    end
  end

  // --------------------------------------------------------------------------
  // Protocol monitor
  // --------------------------------------------------------------------------
  function automatic void sample();
    seen_rst_n = rst_reg_n;
    seen_req   = reg_req;
    seen_ack   = reg_ack;
    seen_rdata = reg_rdata;
    if (judge && u_reset.armed) begin
      if (u_reset.quiet(rst_reg_n) && (seen_ack || seen_rdata != '0)) begin
        complain($sformatf("reg_ack %0b reg_rdata 0x%08h with the port in reset", seen_ack, seen_rdata));
      end
      if (seen_rst_n && !seen_ack && seen_rdata != '0) begin
        complain($sformatf("reg_rdata is 0x%08h while reg_ack is low", seen_rdata));
      end
      if (seen_rst_n && seen_ack && !last_ack && !last_req) begin
        complain("reg_ack rose with no request pending");
      end
      if (seen_rst_n && last_rst_n && !seen_ack && last_ack && last_req) begin
        complain("reg_ack fell while reg_req was still high");
      end
    end
    last_rst_n = seen_rst_n;
    last_req   = seen_req;
    last_ack   = seen_ack;
  endfunction

  // idle bus carries noise so that a request is seen only with reg_req
  function automatic void idle_bus();
    reg_req = 1'b0;
    if (idle_noise) begin
      reg_write = 1'($urandom);
      reg_addr  = 16'($urandom);
      reg_wdata = $urandom;
    end
  endfunction

  // --------------------------------------------------------------------------
  // One four-phase access
  // --------------------------------------------------------------------------
  // The request is held through a reset of the port, so that it is taken in
  // the first cycle after the reset ends. done is 0 if it timed out.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit done);
    int waited;
    int limit;
    rdata = '0;
    done  = 1'b0;
    @(driven);
    waited = 0;
    while (seen_ack) begin
      @(driven);
      waited++;
      if (waited > ACK_LIMIT) begin
        complain($sformatf("reg_ack stays high before an access to 0x%04h", address));
        return;
      end
    end
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : $urandom;
    waited    = 0;
    limit     = ACK_LIMIT;
    forever begin
      @(sampled);
      if (seen_ack && seen_rst_n) begin
        break;
      end
      if (!seen_rst_n) begin
        waited = 0;
        limit  = ACK_LIMIT + RESET_ALLOWANCE;
      end else begin
        waited++;
      end
      if (waited >= limit) begin
        complain($sformatf("no reg_ack within %0d cycles for %s 0x%04h", limit, write ? "write" : "read", address));
        @(driven);
        idle_bus();
        return;
      end
    end
    rdata = seen_rdata;
    @(driven);
    idle_bus();
    waited = 0;
    do begin
      @(sampled);
      waited++;
      if (waited > ACK_LIMIT) begin
        complain($sformatf("reg_ack stays high after the request to 0x%04h ended", address));
        return;
      end
    end while (seen_ack);
    accesses++;
    done = 1'b1;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    access(1'b1, address, data, unused, done);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    access(1'b0, address, '0, data, done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

endmodule
