// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  integer row;

  // A write replaces the word and returns the old one, like the kit's model but without its OR of old and new data.
  // An unknown enable or address spoils the whole array, and a cycle without ce_in leaves rd_out unknown.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (^{we_in, addr_in} === 1'bx))) begin
      for (row = 0; row < 256; row = row + 1) begin
        memory[row] <= 64'bx;
      end
      rd_out <= 64'bx;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
