// Staging buffer

module staging_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [15:0]  write_lanes,
  input  logic [511:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [511:0] read_data
);

  // One SRAM per lane pair
  for (genvar pair = 0; pair < 8; pair++) begin : g_sram
    logic [63:0] bit_mask;

    assign bit_mask = {{32{write_lanes[2*pair+1]}}, {32{write_lanes[2*pair]}}};

    fakeregfile_64x64 u_sram (
      .wclk      (clk),
      .rclk      (clk),
      .waddr_in  (write_address),
      .raddr_in  (read_address),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .wdata_in  (write_data[64*pair +: 64]),
      .wmask_in  (bit_mask),
      .rdata_out (read_data[64*pair +: 64])
    );
  end

endmodule
