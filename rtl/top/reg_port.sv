// ============================================================================
// reg_port.sv : four-phase register port
// ============================================================================
module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // register file
  output logic        file_write,
  output logic [15:0] file_addr,
  output logic [31:0] file_wdata,
  input  logic [31:0] file_rdata
);

  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        access;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // held stable by the host while the request is up
  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  assign access = req_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else if (access) begin
      ack_q   <= 1'b1;
      rdata_q <= write_q ? '0 : file_rdata;
    end else if (ack_q && !req_q) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end
  end

  // the write lands at the edge where the acknowledge rises
  assign file_write = access & write_q;
  assign file_addr  = addr_q;
  assign file_wdata = wdata_q;

  // Both outputs drop as soon as the reset is asserted.
  assign reg_ack   = ack_q & rst_n;
  assign reg_rdata = rdata_q & {32{rst_n}};

endmodule
