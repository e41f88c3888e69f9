// SEC-DED check byte encoder

module secded_encoder (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar i = 0; i < 8; i++) begin : g_check
    localparam logic [63:0] ROW = bank_secded_pkg::CHECK_ROWS[64*i +: 64];

    assign check[i] = ^(data & ROW);
  end

endmodule
