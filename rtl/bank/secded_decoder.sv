// SEC-DED decoder and corrector

module secded_decoder (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic [7:0]  syndrome,
  output logic [7:0]  low_share,
  output logic [7:0]  high_share
);

  logic [7:0]  high_syndrome;
  logic [63:0] data_match;

  // Split each syndrome tree by lane and take the stored check bit into the high half.
  // The lane halves then have at most 15 inputs each, so the syndrome is five XOR levels deep.
  for (genvar i = 0; i < 8; i++) begin : g_syndrome
    localparam logic [63:0] ROW = bank_secded_pkg::CHECK_ROWS[64*i +: 64];

    assign low_share[i] = ^(data[31:0] & ROW[31:0]);
    assign high_syndrome[i] = ^{data[63:32] & ROW[63:32], check[i]};
  end

  assign syndrome = low_share ^ high_syndrome;
  assign high_share = high_syndrome ^ check;

  // Compare with every data column in parallel
  for (genvar j = 0; j < 64; j++) begin : g_column
    localparam logic [7:0] COLUMN = {
      bank_secded_pkg::CHECK_ROWS[448 + j],
      bank_secded_pkg::CHECK_ROWS[384 + j],
      bank_secded_pkg::CHECK_ROWS[320 + j],
      bank_secded_pkg::CHECK_ROWS[256 + j],
      bank_secded_pkg::CHECK_ROWS[192 + j],
      bank_secded_pkg::CHECK_ROWS[128 + j],
      bank_secded_pkg::CHECK_ROWS[64 + j],
      bank_secded_pkg::CHECK_ROWS[j]
    };

    assign data_match[j] = syndrome == COLUMN;
  end

  // Correct a single data bit
  assign corrected = data ^ data_match;

endmodule
