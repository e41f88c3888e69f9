// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_bench;

  `include "level.svh"

  `LEVEL dut (.*);

  // Each chain gets 0011 repeated, then ones, then zeros, each for the longest chain and a margin. The 0011
  // phase is offset by the chain's index and odd chains take zeros before ones, so that two chains swapped or
  // joined differ.
  localparam int MARGIN = 16;
  localparam int PHASE = LONGEST + MARGIN;
  localparam int CYCLES = 3 * PHASE;
  localparam real PERIOD_NS = 10.0;

  function automatic logic pattern(int chain, int cycle);
    int phase = cycle / PHASE;
    if (phase == 0) return ((cycle + chain) % 4) >= 2;
    if (phase == 1) return chain % 2 == 0;
    return chain % 2 == 1;
  endfunction

  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed = 0;

  initial begin
    $display("scan-shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, LONGEST, CYCLES,
             PERIOD_NS);
    if (BLACK_BOX_CHAINS > 0) begin
      $display("scan-shift: %0d chains enter black boxes and are not simulated", BLACK_BOX_CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    drive_clocks(1'b0);

    // Shift one bit a cycle and compare each scan output after the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain_input(chain)] = pattern(chain, cycle);
      end
      #(PERIOD_NS / 2.0);
      drive_clocks(1'b1);
      #(PERIOD_NS / 2.0);
      drive_clocks(1'b0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain) - 1) begin
          if (scan_out[chain_output(chain)] !== (pattern(chain, cycle - chain_length(chain) + 1) ^ chain_invert(chain))) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      if (cycle % PHASE == PHASE - 1) begin
        $display("scan-shift: phase %0d of 3 shifted", cycle / PHASE + 1);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && chain_invert(chain)) begin
        $display("scan-shift: chain %0d (scan_in[%0d] to scan_out[%0d]) %0d flops, inverting, flushed", chain,
                 chain_input(chain), chain_output(chain), chain_length(chain));
      end else if (mismatches[chain] == 0) begin
        $display("scan-shift: chain %0d (scan_in[%0d] to scan_out[%0d]) %0d flops, not inverting, flushed", chain,
                 chain_input(chain), chain_output(chain), chain_length(chain));
      end else begin
        failed++;
        $display("scan-shift: FAIL chain %0d (scan_in[%0d] to scan_out[%0d]) %0d flops, %0d of %0d bits wrong from cycle %0d",
                 chain, chain_input(chain), chain_output(chain), chain_length(chain), mismatches[chain],
                 CYCLES - chain_length(chain) + 1, first_mismatch[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan-shift: PASS, %0d chains flushed", CHAINS);
    end else begin
      $display("scan-shift: FAIL, %0d of %0d chains broken", failed, CHAINS);
    end
    $finish;
  end

endmodule
