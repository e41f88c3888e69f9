// Operand slot register

module operand_slot (
  input  logic              clk,
  input  logic              test_enable,
  input  logic [3:0]        select,
  input  logic [3:0][511:0] operand,
  output logic [511:0]      next_value
);

  logic         load_clk;
  logic [511:0] selected;
  logic [511:0] value;

  // Gate the clock on a load
  clock_gate u_gate (
    .clk         (clk),
    .enable      (|select),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  // Select the bank input register
  always_comb begin
    selected = '0;
    for (int bank = 0; bank < 4; bank++) begin
      selected = selected | (operand[bank] & {512{select[bank]}});
    end
  end

  // Slot register
  always_ff @(posedge load_clk) begin
    value <= selected;
  end

  // Show what the slot holds in the next cycle
  assign next_value = (|select) ? selected : value;

endmodule
