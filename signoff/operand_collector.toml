include = "signoff/operand_collector.limits.toml"
design = "designs/operand_collector.json"

[files]
synth = "build/operand_collector/synth.v"
odb = "build/operand_collector/final.odb"
gds = "build/operand_collector/final.gds"

# Models of the macros that the top's bench instantiates around this level
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "droop_thermal_monitor"
model = ["views/droop_thermal_monitor_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/operand_collector/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/operand_collector/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/operand_collector/capture.sdc"]

# Port budgets of the one-cycle hops, in the functional mode
# The dispatch bus leaves the collector's own register, so its budget holds the top's wire over bank 3 and the
# top's own output delay. The routed top carried the bus in at most 224 ps of the 409 ps first given to it, so
# the collector takes 250 ps and the top 309 ps (the plan, section "Port budgets"). The reset comes straight from
# the top's reset register, with no partition output or channel, and the top gets 300 ps of it.
[[timing.port]]
name = "dsp_*"
modes = ["func"]
output_ns = [0.0, 0.629]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.015, 0.300]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.400]
output_ns = [0.0, 0.659]

# Tester budgets
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.015, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after the first placement"
