// Bank read port

module bank_read_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [1:0]      grant,
  input  logic [1:0][7:0] unit_row,
  input  logic [1:0][2:0] unit_slot,
  output logic            rd_valid,
  output logic [7:0]      rd_row,
  input  logic [511:0]    rd_data,
  output logic [511:0]    operand,
  output logic [5:0]      arrival
);

  logic [5:0]   grant_target;
  logic [5:0]   command_target;
  logic [5:0]   read_target;
  logic [5:0]   data_target;
  logic         capture_clk;

  // Name the granted unit and slot
  assign grant_target = {unit_slot[1] & {3{grant[1]}}, unit_slot[0] & {3{grant[0]}}};

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_row <= '0;
    end else begin
      rd_valid <= |grant;
      rd_row <= (unit_row[0] & {8{grant[0]}}) | (unit_row[1] & {8{grant[1]}});
    end
  end

  // Follow the read to its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_target <= '0;
      read_target <= '0;
      data_target <= '0;
      arrival <= '0;
    end else begin
      command_target <= grant_target;
      read_target <= command_target;
      data_target <= read_target;
      arrival <= data_target;
    end
  end

  // Gate the clock on returning data
  clock_gate u_gate (
    .clk         (clk),
    .enable      (|data_target),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // Input register
  always_ff @(posedge capture_clk) begin
    operand <= rd_data;
  end

endmodule
