// Monitor interface

module monitor_interface (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       monitor_alarm,
  input  logic [7:0] monitor_droop,
  input  logic [7:0] monitor_temp,
  output logic       alarm,
  output logic       alarm_seen,
  output logic [7:0] droop_reading,
  output logic [7:0] temp_reading
);

  logic alarm_near;

  // Alarm beside the monitor, then at the east edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alarm_near <= 1'b0;
      alarm <= 1'b0;
    end else begin
      alarm_near <= monitor_alarm;
      alarm <= alarm_near;
    end
  end

  assign alarm_seen = alarm_near;

  // Sample the readings
  always_ff @(posedge clk) begin
    droop_reading <= monitor_droop;
    temp_reading <= monitor_temp;
  end

endmodule
