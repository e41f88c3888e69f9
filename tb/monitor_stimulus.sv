// Monitor readings driven by the bench

package monitor_stimulus;

  logic [7:0] droop = 0;
  logic [7:0] temp = 0;

endpackage
