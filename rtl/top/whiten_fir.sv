// ============================================================================
// whiten_fir.sv : 8-tap whitening FIR of one rail
// ============================================================================
module whiten_fir (
  input  logic        clk,
  input  logic        rst_n,

  // sample port data, registered here
  input  logic [7:0]  smp_data,

  // the sample in the port register was accepted
  input  logic        in_valid,
  input  logic        in_first,

  // tap c_j in bits 8j+7..8j, latched with the first sample of a frame
  input  logic [63:0] taps,

  output logic        out_valid,
  output logic [7:0]  out_data
);

  localparam int TAPS = 8;

  logic        [7:0]  port_q;
  logic signed [7:0]  history [TAPS];
  logic signed [7:0]  coeff   [TAPS];
  logic signed [15:0] product [TAPS];
  logic signed [16:0] sum2    [TAPS/2];
  logic signed [17:0] sum4    [TAPS/4];
  logic signed [18:0] total;
  logic signed [12:0] scaled;
  logic        [4:0]  valid_q;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    port_q <= smp_data;
  end

  // --------------------------------------------------------------------------
  // Stage 1: history and taps
  // --------------------------------------------------------------------------
  // The first sample of a frame clears the history, so x[m] = 0 for m < 0.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      history[0] <= port_q;
      for (int j = 1; j < TAPS; j++) begin
        history[j] <= in_first ? 8'sd0 : history[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      for (int j = 0; j < TAPS; j++) begin
        coeff[j] <= taps[8*j +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: products
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      product[j] <= coeff[j] * history[j];
    end
  end

  // --------------------------------------------------------------------------
  // Stages 3 and 4: adder tree
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS/2; j++) begin
      sum2[j] <= 17'(product[2*j]) + 17'(product[2*j+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS/4; j++) begin
      sum4[j] <= 18'(sum2[2*j]) + 18'(sum2[2*j+1]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: round, scale and saturate
  // --------------------------------------------------------------------------
  assign total  = 19'(sum4[0]) + 19'(sum4[1]) + 19'sd32;
  assign scaled = 13'(total >>> 6);

  always_ff @(posedge clk) begin
    if (scaled > 13'sd127) begin
      out_data <= 8'h7f;
    end else if (scaled < -13'sd128) begin
      out_data <= 8'h80;
    end else begin
      out_data <= scaled[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:0], in_valid};
    end
  end

  assign out_valid = valid_q[4];

endmodule
