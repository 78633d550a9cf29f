// ============================================================================
// squarer.sv : 8-bit unsigned square with folded partial products
// ============================================================================
module squarer (
  input  logic [7:0]  value,
  output logic [15:0] square
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  // Row i holds value[i] at weight 2^(2i) and value[i] & value[j] for j > i at
  // weight 2^(i+j+1), so each cross product appears once instead of twice.
  logic [15:0] row [8];

  for (genvar i = 0; i < 8; i++) begin : gen_row
    for (genvar column = 0; column < 16; column++) begin : gen_column
      if (column == 2 * i) begin : gen_diagonal
        assign row[i][column] = value[i];
      end else if (column > 2 * i + 1 && column - i - 1 < 8) begin : gen_cross
        assign row[i][column] = value[i] & value[column - i - 1];
      end else begin : gen_zero
        assign row[i][column] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------
  assign square = row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7];

endmodule
