// Dispatch multiplexer and register

module dispatch_mux (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [1:0]             head_valid,
  input  logic [1:0][5:0]        head_id,
  input  logic [1:0]             head_half,
  input  logic [1:0][2:0]        head_use,
  input  logic [1:0][2:0][511:0] slot_next,
  output logic                   dsp_valid,
  output logic [5:0]             dsp_id,
  output logic                   dsp_half,
  output logic [1535:0]          dsp_data
);

  logic            valid_inverted;
  logic [5:0]      id_inverted;
  logic            half_inverted;
  logic [1:0][2:0] select;
  logic [1535:0]   data_next;
  logic            shown;
  logic            data_enable;

  // Dispatch controls
  // The whole dispatch register holds its bits inverted. The kit's scan flops have only an inverted output, so
  // the pins take it with no inverter of their own in the 150 ps between the clock and the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_inverted <= 1'b1;
      id_inverted <= '1;
      half_inverted <= 1'b1;
    end else begin
      valid_inverted <= ~|head_valid;
      id_inverted <= ~((head_id[0] & {6{head_valid[0]}}) | (head_id[1] & {6{head_valid[1]}}));
      half_inverted <= ~((head_half[0] & head_valid[0]) | (head_half[1] & head_valid[1]));
    end
  end

  assign dsp_valid = ~valid_inverted;
  assign dsp_id = ~id_inverted;
  assign dsp_half = ~half_inverted;

  // Note a dispatch for the data register's gate
  // This copy of dsp_valid drives the gate's enable, so that the flop behind the pin can stand at the pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown <= 1'b0;
    end else begin
      shown <= |head_valid;
    end
  end

  // Select the unit's used slots, each as it will hold in the next cycle
  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      select[unit] = head_use[unit] & {3{head_valid[unit]}};
    end
    for (int slot = 0; slot < 3; slot++) begin
      data_next[512*slot +: 512] = (slot_next[0][slot] & {512{select[0][slot]}})
                                   | (slot_next[1][slot] & {512{select[1][slot]}});
    end
  end

  // Open the data register's gates
  // Besides before each dispatch, the register also loads in reset and in the cycle after a dispatch, so that it
  // takes zeros whenever no dispatch is due. dsp_data is then zero whenever dsp_valid is low, from the first reset on.
  assign data_enable = |head_valid | shown | ~rst_n;

  // Data register, one clock gate per lane pair of the three slots
  // A lane pair's pins stand together, so each gate can stand beside its own 192 flops. The reset clears each bit
  // at the register rather than through the selects, where its late arrival had to pass each select's fan-out of
  // 512 and the wire across the collector within the cycle.
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic             pair_clk;
    logic [2:0][63:0] pair_inverted;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (test_enable),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      for (int slot = 0; slot < 3; slot++) begin
        pair_inverted[slot] <= ~(data_next[512*slot + 64*pair +: 64] & {64{rst_n}});
      end
    end

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      assign dsp_data[512*slot + 64*pair +: 64] = ~pair_inverted[slot];
    end
  end

  // Hold the checks until a reset has been seen
  // A gate-level run starts the registers at random values, and the reset takes two cycles to reach a
  // partition, so a check before then would judge a state that no reset has set. The flags drive no logic.
  logic reset_seen = 1'b0;
  logic reset_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    reset_before <= ~rst_n;
  end

  // Check one unit per dispatch cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(head_valid[0] & head_valid[1]));
    end
  end

  // Check that no half-warp is shown in the cycle after a reset
  always_ff @(posedge clk) begin
    if (reset_before && reset_seen) begin
      assert (!dsp_valid);
    end
  end

endmodule
