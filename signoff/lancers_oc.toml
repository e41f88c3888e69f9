include = "signoff/lancers_oc.limits.toml"
design = "designs/lancers_oc.json"

[files]
synth = "build/lancers_oc/synth.v"
odb = "build/lancers_oc/final.odb"
gds = "build/lancers_oc/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "droop_thermal_monitor"
lef = "views/droop_thermal_monitor.lef"
lib = { slow = "views/droop_thermal_monitor_ss.lib", typical = "views/droop_thermal_monitor_tt.lib", fast = "views/droop_thermal_monitor_ff.lib" }
model = ["views/droop_thermal_monitor_model.sv"]
