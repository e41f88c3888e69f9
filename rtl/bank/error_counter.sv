// Saturating error counter

module error_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [7:0]  hits,
  output logic [15:0] count
);

  logic [3:0]  hit_total;
  logic [16:0] sum;

  // Count the pairs of one access
  always_comb begin
    hit_total = '0;
    for (int k = 0; k < 8; k++) begin
      hit_total = hit_total + {3'b000, hits[k]};
    end
  end

  assign sum = {1'b0, count} + {13'd0, hit_total};

  // Saturate at all ones
  // A clear drops the errors counted in its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
