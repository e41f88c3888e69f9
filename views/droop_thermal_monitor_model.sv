// Droop and thermal monitor model

module droop_thermal_monitor (
  input  logic       clk,
  input  logic       enable,
  input  logic [7:0] droop_limit,
  input  logic [7:0] temp_limit,
  output logic       alarm,
  output logic [7:0] droop,
  output logic [7:0] temp
);

  // Take the readings from the bench every cycle
  always_ff @(posedge clk) begin
    droop <= monitor_stimulus::droop;
    temp <= monitor_stimulus::temp;
    alarm <= enable && (monitor_stimulus::droop > droop_limit || monitor_stimulus::temp > temp_limit);
  end

endmodule
