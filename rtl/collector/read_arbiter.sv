// Bank read arbiter

module read_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] request,
  input  logic       hold,
  output logic [1:0] winner,
  output logic [1:0] grant
);

  logic       second_first;
  logic       contest;

  // Choose a unit ahead of the hold
  assign contest = request[0] & request[1];
  assign winner[0] = request[0] & ~(request[1] & second_first);
  assign winner[1] = request[1] & ~(request[0] & ~second_first);

  // Grant unless the bank holds this cycle
  assign grant = winner & {2{~hold}};

  // Alternate after each granted contest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_first <= 1'b0;
    end else if (contest & ~hold) begin
      second_first <= ~second_first;
    end
  end

  // Hold the checks until a reset has been seen
  // A gate-level run starts the registers at random values, and the reset takes two cycles to reach a
  // partition, so a check before then would judge a state that no reset has set. The flag drives no logic.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check one grant per cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(grant[0] & grant[1]));
    end
  end

endmodule
