// Bank write bus input stage

module bank_write_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [15:0]  wr_mask,
  input  logic [2:0]   wr_tag,
  input  logic [511:0] wr_data,
  output logic         beat_valid,
  output logic [7:0]   beat_row,
  output logic [15:0]  beat_mask,
  output logic [2:0]   beat_tag,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_checks
);

  logic beat_clk;

  // Register the bus before any logic, because it arrives late in the cycle
  clock_gate u_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_row <= wr_row;
    beat_mask <= wr_mask;
    beat_tag <= wr_tag;
    beat_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wr_valid;
    end
  end

  // Encode the written lanes of each pair with the other lane taken as zero.
  // For a partly written pair this is the new lane's share of the check byte.
  for (genvar k = 0; k < 8; k++) begin : g_pair
    logic [63:0] masked;

    assign masked = beat_data[64*k +: 64] & {{32{beat_mask[2*k+1]}}, {32{beat_mask[2*k]}}};

    secded_encoder u_encoder (
      .data  (masked),
      .check (beat_checks[8*k +: 8])
    );
  end

endmodule
