// Load allocation input register

module load_allocation_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        banks_ready,
  input  logic        ld_valid,
  input  logic [2:0]  ld_tag,
  input  logic [3:0]  ld_warp,
  input  logic [4:0]  ld_register,
  input  logic [31:0] ld_mask,
  output logic        ld_ready,
  output logic        allocation_valid,
  output logic [2:0]  allocation_tag,
  output logic [3:0]  allocation_warp,
  output logic [4:0]  allocation_base,
  output logic [31:0] allocation_mask
);

  // Open once every bank is initialized
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_ready <= 1'b0;
      allocation_valid <= 1'b0;
    end else begin
      ld_ready <= banks_ready;
      allocation_valid <= ld_valid & ld_ready;
    end
  end

  // Register the payload
  always_ff @(posedge clk) begin
    allocation_tag <= ld_tag;
    allocation_warp <= ld_warp;
    allocation_base <= ld_register;
    allocation_mask <= ld_mask;
  end

endmodule
