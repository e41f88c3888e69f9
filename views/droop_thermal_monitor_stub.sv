// Droop and thermal monitor ports

(* blackbox *)
module droop_thermal_monitor (
  input  logic       clk,
  input  logic       enable,
  input  logic [7:0] droop_limit,
  input  logic [7:0] temp_limit,
  output logic       alarm,
  output logic [7:0] droop,
  output logic [7:0] temp
);
endmodule
