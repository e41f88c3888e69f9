// Reset synchronizer without its asynchronous reset

// The unknown-output check must fail with this file in place of the RTL's: the synchronizer releases after two
// edges without ever asserting, so no synchronous reset reaches the core.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= 1'b1;
    stage2_n <= stage1_n;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
