// Bank SRAM wrapper

module bank_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The chip enable comes from the bank, which builds it with the late read command in its last gate
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Hold the checks until a reset has been seen
  // A gate-level run starts the registers at random values, and the reset takes two cycles to reach a
  // partition, so a check before then would judge a state that no reset has set. The flag drives no logic.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check single port use and the enable
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read_enable && write_enable));
      assert (enable == (read_enable || write_enable));
    end
  end

endmodule
