// SEC-DED syndrome classifier

module secded_classifier (
  input  logic [7:0] syndrome,
  output logic       single_error,
  output logic       double_error,
  output logic       low_error,
  output logic       high_error
);

  logic [63:0] data_match;
  logic [7:0]  check_match;

  // Compare with every column
  for (genvar j = 0; j < 64; j++) begin : g_data_column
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

  for (genvar i = 0; i < 8; i++) begin : g_check_column
    assign check_match[i] = syndrome == 8'(1 << i);
  end

  // Classify
  assign low_error = |data_match[31:0];
  assign high_error = |data_match[63:32];
  assign single_error = |{data_match, check_match};
  assign double_error = |syndrome && !single_error;

endmodule
