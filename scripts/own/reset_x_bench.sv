// Control outputs after reset

`timescale 1ns/1ps

module reset_x_bench;

  // Both resets are held for 20 hclk cycles, above the minimum of 16. Every control output must be known from
  // settle_cycles clk cycles after their release and stay known for watch_cycles more, which covers the banks'
  // initialization of 256 rows. The valid outputs and the dispatch port must also be zero from the
  // reset_settle_cycles-th clk edge of the reset on, since no input offers a transfer.
  localparam real CLK_PERIOD_NS = 0.909;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real RESET_NS = 40.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 600;
  localparam int RESET_SETTLE_CYCLES = 8;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [76:0]   scan_in = '0;
  logic [76:0]   scan_out;
  logic          ld_valid = 1'b0;
  logic          ld_ready;
  logic [2:0]    ld_tag = '0;
  logic [3:0]    ld_warp = '0;
  logic [4:0]    ld_register = '0;
  logic [31:0]   ld_mask = '0;
  logic          lr_valid = 1'b0;
  logic          lr_ready;
  logic [2:0]    lr_tag = '0;
  logic [2:0]    lr_half_row = '0;
  logic [15:0]   lr_mask = '0;
  logic [511:0]  lr_data = '0;
  logic          sb_valid;
  logic [2:0]    sb_tag;
  logic [3:0]    sb_warp;
  logic [4:0]    sb_register;
  logic          op_valid = 1'b0;
  logic          op_ready;
  logic [3:0]    op_warp = '0;
  logic [4:0]    op_source0 = '0;
  logic [4:0]    op_source1 = '0;
  logic [4:0]    op_source2 = '0;
  logic [2:0]    op_use = '0;
  logic [5:0]    op_id = '0;
  logic [1:0]    op_read_valid;
  logic [11:0]   op_read_id;
  logic [1:0]    op_read_half;
  logic          dsp_valid;
  logic [5:0]    dsp_id;
  logic          dsp_half;
  logic [1535:0] dsp_data;
  logic          alarm;
  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = '0;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'd2;
  logic [2:0]    hburst = '0;
  logic [3:0]    hprot = '0;
  logic [31:0]   hwdata = '0;
  logic          hready = 1'b1;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;

  lancers_oc dut (.*);

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Release both resets together
  int cycle = -1;
  int first_known = -1;
  int unknown_samples = 0;
  int busy_samples = 0;
  int reset_cycle = 0;
  bit released = 1'b0;

  initial begin
    $display("reset-x: both resets low for %0.1f ns, inputs idle", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    released = 1'b1;
    $display("reset-x: resets released at %0.3f ns", $realtime);
  end

  // Name the unknown control outputs
  // Every output but the data buses dsp_data, hrdata and scan_out is a control output here. The payloads of the
  // valid outputs count too, because the interface makes them zero while their valid is low.
  function automatic string unknown_ports();
    string names = "";
    if ($isunknown(ld_ready)) names = {names, " ld_ready"};
    if ($isunknown(lr_ready)) names = {names, " lr_ready"};
    if ($isunknown(sb_valid)) names = {names, " sb_valid"};
    if ($isunknown(sb_tag)) names = {names, " sb_tag"};
    if ($isunknown(sb_warp)) names = {names, " sb_warp"};
    if ($isunknown(sb_register)) names = {names, " sb_register"};
    if ($isunknown(op_ready)) names = {names, " op_ready"};
    if ($isunknown(op_read_valid)) names = {names, " op_read_valid"};
    if ($isunknown(op_read_id)) names = {names, " op_read_id"};
    if ($isunknown(op_read_half)) names = {names, " op_read_half"};
    if ($isunknown(dsp_valid)) names = {names, " dsp_valid"};
    if ($isunknown(dsp_id)) names = {names, " dsp_id"};
    if ($isunknown(dsp_half)) names = {names, " dsp_half"};
    if ($isunknown(alarm)) names = {names, " alarm"};
    if ($isunknown(hreadyout)) names = {names, " hreadyout"};
    if ($isunknown(hresp)) names = {names, " hresp"};
    return names;
  endfunction

  // Name the valid and dispatch outputs that are not zero
  function automatic string busy_ports();
    string names = "";
    if (dsp_valid !== 1'b0) names = {names, " dsp_valid"};
    if (dsp_id !== '0) names = {names, " dsp_id"};
    if (dsp_half !== 1'b0) names = {names, " dsp_half"};
    if (sb_valid !== 1'b0) names = {names, " sb_valid"};
    if (op_read_valid !== '0) names = {names, " op_read_valid"};
    return names;
  endfunction

  task automatic sample_busy(string when);
    string names;
    names = busy_ports();
    if (names != "") begin
      busy_samples++;
      if (busy_samples <= 10) begin
        $display("reset-x: FAIL not zero %s:%s", when, names);
      end
    end
  endtask

  // Sample between the edges of either clock
  task automatic sample(string clock_name);
    string names;
    names = unknown_ports();
    if (names != "") begin
      first_known = -1;
      if (cycle >= SETTLE_CYCLES) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("reset-x: FAIL unknown at clk cycle %0d (%s low):%s", cycle, clock_name, names);
        end
      end
    end else if (first_known < 0) begin
      first_known = cycle;
    end
  endtask

  always @(negedge clk) begin
    if (!released) begin
      reset_cycle++;
      if (reset_cycle >= RESET_SETTLE_CYCLES) begin
        sample_busy($sformatf("at clk edge %0d of the reset", reset_cycle));
      end
    end
    if (released) begin
      cycle++;
      sample("clk");
      sample_busy($sformatf("at clk cycle %0d", cycle));
      if (cycle % 100 == 0) begin
        $display("reset-x: clk cycle %0d, ld_ready %b lr_ready %b op_ready %b", cycle, ld_ready, lr_ready, op_ready);
      end
      if (cycle == SETTLE_CYCLES + WATCH_CYCLES) begin
        if (first_known >= 0) begin
          $display("reset-x: control outputs known from clk cycle %0d after the release, required by cycle %0d",
                   first_known, SETTLE_CYCLES);
        end else begin
          $display("reset-x: control outputs still unknown at clk cycle %0d", cycle);
        end
        $display("reset-x: valid and dispatch outputs zero from clk edge %0d of the reset, %0d samples not zero",
                 RESET_SETTLE_CYCLES, busy_samples);
        if (unknown_samples == 0 && busy_samples == 0 && first_known >= 0 && first_known <= SETTLE_CYCLES &&
            ld_ready === 1'b1) begin
          $display("reset-x: PASS, 16 control outputs known for %0d cycles", WATCH_CYCLES);
        end else begin
          $display("reset-x: FAIL, %0d samples with an unknown control output, %0d with a valid or dispatch output not zero, ld_ready %b at the end",
                   unknown_samples, busy_samples, ld_ready);
        end
        $finish;
      end
    end
  end

  always @(negedge hclk) begin
    if (released) begin
      sample("hclk");
    end
  end

  // Stop a hung run
  initial begin
    #(RESET_NS + 2.0 * (SETTLE_CYCLES + WATCH_CYCLES) * CLK_PERIOD_NS);
    $display("reset-x: FAIL, the watchdog ended the run at %0.1f ns", $realtime);
    $finish;
  end

endmodule
