// Load-return input register

module load_return_input (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         lr_valid,
  input  logic [2:0]   lr_tag,
  input  logic [2:0]   lr_half_row,
  input  logic [15:0]  lr_mask,
  input  logic [511:0] lr_data,
  output logic         lr_ready,
  output logic         beat_valid,
  output logic [2:0]   beat_tag,
  output logic [2:0]   beat_half_row,
  output logic [15:0]  beat_mask,
  output logic [511:0] beat_data
);

  // Accept every beat outside reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lr_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      lr_ready <= 1'b1;
      beat_valid <= lr_valid & lr_ready;
    end
  end

  // Register the payload
  always_ff @(posedge clk) begin
    beat_tag <= lr_tag;
    beat_half_row <= lr_half_row;
    beat_mask <= lr_mask;
    beat_data <= lr_data;
  end

endmodule
