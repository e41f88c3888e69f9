// Dispatch multiplexer

module dispatch_mux (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            head_valid,
  input  logic [1:0][5:0]       head_id,
  input  logic [1:0]            head_half,
  input  logic [1:0][2:0]       head_use,
  input  logic [1:0][2:0][511:0] slot_value,
  output logic                  dsp_valid,
  output logic [5:0]            dsp_id,
  output logic                  dsp_half,
  output logic [1535:0]         dsp_data
);

  logic [1:0][2:0] select;

  // Dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
      dsp_id <= '0;
      dsp_half <= 1'b0;
      select <= '0;
    end else begin
      dsp_valid <= |head_valid;
      dsp_id <= (head_id[0] & {6{head_valid[0]}}) | (head_id[1] & {6{head_valid[1]}});
      dsp_half <= (head_half[0] & head_valid[0]) | (head_half[1] & head_valid[1]);
      select[0] <= head_use[0] & {3{head_valid[0]}};
      select[1] <= head_use[1] & {3{head_valid[1]}};
    end
  end

  // Select the dispatching unit's slots
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      dsp_data[512*slot +: 512] = (slot_value[0][slot] & {512{select[0][slot]}}) | (slot_value[1][slot] & {512{select[1][slot]}});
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

  // Check one unit per dispatch cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(head_valid[0] & head_valid[1]));
    end
  end

endmodule
