include = "signoff/rf_bank.limits.toml"
design = "designs/rf_bank.json"

[files]
synth = "build/rf_bank/synth.v"
odb = "build/rf_bank/final.odb"
gds = "build/rf_bank/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

# Models of the macros that the top's bench instantiates around this level
[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "droop_thermal_monitor"
model = ["views/droop_thermal_monitor_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rf_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rf_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rf_bank/capture.sdc"]

# Port budgets of the one-cycle hops, in the functional mode
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.011, 0.450]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.011, 0.400]
output_ns = [0.0, 0.659]

# Tester budgets
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.011, 3.0]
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
