// ============================================================================
// rf_128x64.sv : two-port register file wrapper with BIST access
// ============================================================================
module rf_128x64 (
  input  logic        clk,
  input  logic        mbist_mode,

  // functional ports
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,

  // BIST ports
  input  logic        bist_read_en,
  input  logic [6:0]  bist_read_addr,
  input  logic        bist_write_en,
  input  logic [6:0]  bist_write_addr,
  input  logic [63:0] bist_write_data,

  output logic [63:0] read_data
);

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------
  logic        ren;
  logic [6:0]  raddr;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;

  assign ren   = mbist_mode ? bist_read_en    : read_en;
  assign raddr = mbist_mode ? bist_read_addr  : read_addr;
  assign wen   = mbist_mode ? bist_write_en   : write_en;
  assign waddr = mbist_mode ? bist_write_addr : write_addr;
  assign wdata = mbist_mode ? bist_write_data : write_data;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
