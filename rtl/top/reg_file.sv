// ============================================================================
// reg_file.sv : settings and status registers
// ============================================================================
module reg_file (
  input  logic         clk,
  input  logic         rst_n,

  // register port
  input  logic         write,
  input  logic [15:0]  addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,

  // settings word to the core and status word from it
  output logic [216:0] settings,
  input  logic [57:0]  status
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_PASS_CFG = 16'h0001;
  localparam logic [15:0] ADDR_FIR_I0   = 16'h0002;
  localparam logic [15:0] ADDR_FIR_I1   = 16'h0003;
  localparam logic [15:0] ADDR_FIR_Q0   = 16'h0004;
  localparam logic [15:0] ADDR_FIR_Q1   = 16'h0005;
  localparam logic [15:0] ADDR_ISI_I0   = 16'h0006;
  localparam logic [15:0] ADDR_ISI_I1   = 16'h0007;
  localparam logic [15:0] ADDR_ISI_Q0   = 16'h0008;
  localparam logic [15:0] ADDR_ISI_Q1   = 16'h0009;
  localparam logic [15:0] ADDR_COMMIT   = 16'h000A;
  localparam logic [15:0] ADDR_STATUS   = 16'h0010;
  localparam logic [15:0] ADDR_PASSES   = 16'h0011;

  localparam logic [31:0] ID_VALUE      = 32'h1C7B_0001;
  localparam logic [31:0] UNITY_TAP     = 32'h0000_0040;

  logic [3:0]  passes;
  logic [3:0]  bm_shift;
  logic        bnd_enable;
  logic [31:0] fir_i0;
  logic [31:0] fir_i1;
  logic [31:0] fir_q0;
  logic [31:0] fir_q1;
  logic [31:0] isi_i0;
  logic [7:0]  isi_i1;
  logic [31:0] isi_q0;
  logic [7:0]  isi_q1;
  logic [216:0] staged;
  logic [216:0] committed;
  logic [31:0] status_word;
  logic [31:0] passes_word;

  // --------------------------------------------------------------------------
  // Settings registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes     <= 4'd1;
      bm_shift   <= 4'd6;
      bnd_enable <= 1'b1;
      fir_i0     <= UNITY_TAP;
      fir_i1     <= '0;
      fir_q0     <= UNITY_TAP;
      fir_q1     <= '0;
      isi_i0     <= UNITY_TAP;
      isi_i1     <= '0;
      isi_q0     <= UNITY_TAP;
      isi_q1     <= '0;
    end else if (write) begin
      case (addr)
        ADDR_PASS_CFG: begin
          passes     <= wdata[3:0];
          bm_shift   <= wdata[11:8];
          bnd_enable <= wdata[16];
        end
        ADDR_FIR_I0: fir_i0 <= wdata;
        ADDR_FIR_I1: fir_i1 <= wdata;
        ADDR_FIR_Q0: fir_q0 <= wdata;
        ADDR_FIR_Q1: fir_q1 <= wdata;
        ADDR_ISI_I0: isi_i0 <= wdata;
        ADDR_ISI_I1: isi_i1 <= wdata[7:0];
        ADDR_ISI_Q0: isi_q0 <= wdata;
        ADDR_ISI_Q1: isi_q1 <= wdata[7:0];
        default: ;
      endcase
    end
  end

  assign staged = {isi_q1, isi_q0, isi_i1, isi_i0,
                   fir_q1, fir_q0, fir_i1, fir_i0,
                   bnd_enable, bm_shift, passes};

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------
  // A write to COMMIT copies the whole set as it stands into the committed
  // set, and only that crosses to the core, so a frame never starts on a set
  // that is partly written. A register port reset returns both to the reset
  // values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= {8'd0, UNITY_TAP, 8'd0, UNITY_TAP,
                    32'd0, UNITY_TAP, 32'd0, UNITY_TAP,
                    1'b1, 4'd6, 4'd1};
    end else if (write && addr == ADDR_COMMIT) begin
      committed <= staged;
    end
  end

  assign settings = committed;

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  assign status_word = {6'd0, status[25:0]};
  assign passes_word = status[57:26];

  always_comb begin
    case (addr)
      ADDR_ID:       rdata = ID_VALUE;
      ADDR_PASS_CFG: rdata = {15'd0, bnd_enable, 4'd0, bm_shift, 4'd0, passes};
      ADDR_FIR_I0:   rdata = fir_i0;
      ADDR_FIR_I1:   rdata = fir_i1;
      ADDR_FIR_Q0:   rdata = fir_q0;
      ADDR_FIR_Q1:   rdata = fir_q1;
      ADDR_ISI_I0:   rdata = isi_i0;
      ADDR_ISI_I1:   rdata = {24'd0, isi_i1};
      ADDR_ISI_Q0:   rdata = isi_q0;
      ADDR_ISI_Q1:   rdata = {24'd0, isi_q1};
      ADDR_STATUS:   rdata = status_word;
      ADDR_PASSES:   rdata = passes_word;
      default:       rdata = '0;
    endcase
  end

endmodule
