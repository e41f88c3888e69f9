// Integrated clock gate model

// The Liberty gives this cell only as a statetable, so read_liberty leaves it out. The scripts copy the model
// once for each clock gate master, with CELL replaced by its name.
module CELL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
