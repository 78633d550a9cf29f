// ============================================================================
// ram_256x256.sv : frame buffer SRAM wrapper with BIST access
// ============================================================================
module ram_256x256 (
  input  logic         clk,
  input  logic         bist_mode,

  // functional access
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data,

  // BIST access
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_bit
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] data;

  // access select
  always_comb begin
    if (bist_mode) begin
      ce   = bist_ce;
      we   = bist_we;
      addr = bist_addr;
      data = {256{bist_bit}};
    end else begin
      ce   = wr_en | rd_en;
      we   = wr_en;
      addr = wr_en ? wr_addr : rd_addr;
      data = wr_data;
    end
  end

  fakeram7_256x256 u_ram (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (data),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
