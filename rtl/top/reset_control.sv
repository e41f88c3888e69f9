// Reset control

module reset_control (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_reset_fabric_n,
  output logic fabric_reset_n,
  output logic fabric_reset_core_n,
  output logic fabric_released
);

  logic core_sync_n;
  logic core_fabric_sync_n;
  logic fabric_sync_n;
  logic fabric_core_sync_n;
  logic core_delay_n;
  logic core_fabric_delay_n;
  logic fabric_delay_n;
  logic fabric_core_delay_n;

  // Synchronize each reset into both domains
  reset_synchronizer u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_sync_n)
  );

  reset_synchronizer u_core_fabric_sync (
    .clk         (hclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_fabric_sync_n)
  );

  reset_synchronizer u_fabric_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (fabric_sync_n)
  );

  reset_synchronizer u_fabric_core_sync (
    .clk         (clk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (fabric_core_sync_n)
  );

  // Two timed flops after each synchronizer
  always_ff @(posedge clk) begin
    core_delay_n <= core_sync_n;
    core_reset_n <= core_delay_n;
    fabric_core_delay_n <= fabric_core_sync_n;
    fabric_reset_core_n <= fabric_core_delay_n;
  end

  always_ff @(posedge hclk) begin
    fabric_delay_n <= fabric_sync_n;
    fabric_reset_n <= fabric_delay_n;
    core_fabric_delay_n <= core_fabric_sync_n;
    core_reset_fabric_n <= core_fabric_delay_n;
  end

  // Show the fabric release to the AHB slave one edge before its reset ends
  assign fabric_released = fabric_delay_n;

endmodule
