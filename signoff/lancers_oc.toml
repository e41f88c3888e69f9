include = "signoff/lancers_oc.limits.toml"
design = "designs/lancers_oc.json"

# Partition views: those of the placed partitions for the early runs, and the routed partitions' own
# (build/LEVEL/views), which make signoff-lancers_oc passes with -D, for the final top
[vars]
bank_views = "build/lancers_oc/abstract"
collector_views = "build/lancers_oc/abstract"
# The layout judged, without its extension: the final one, or an ECO round's for its drop analysis
layout = "build/lancers_oc/final"

[files]
synth = "build/lancers_oc/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lancers_oc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lancers_oc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lancers_oc/capture.sdc"]

# Scan ports in the functional mode, idle there, with the west edge's budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.410]

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request$*"]
reason = "the four-phase request from the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.acknowledge$*"]
reason = "the four-phase acknowledge from the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address*", "u_ahb_slave.request_write*", "u_ahb_slave.request_data*"]
reason = "held from before the request rises until its acknowledge has been seen"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.read_data*"]
reason = "loaded before the acknowledge rises and held until the request falls"

# Asynchronous resets
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives both resets"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through a reset synchronizer in each clock domain"

# Macros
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

# Hardened partitions: their views, one timing view a corner, their GDS, and the sign-off run that passed DRC
# and LVS on that GDS
[[macro]]
name = "rf_bank"
lef = "$bank_views/rf_bank.lef"
lib = { slow = "$bank_views/rf_bank_slow.lib", typical = "$bank_views/rf_bank_typical.lib", fast = "$bank_views/rf_bank_fast.lib" }
gds = "build/rf_bank/final.gds"
report = "build/signoff_rf_bank/report.json"

[[macro]]
name = "operand_collector"
lef = "$collector_views/operand_collector.lef"
lib = { slow = "$collector_views/operand_collector_slow.lib", typical = "$collector_views/operand_collector_typical.lib", fast = "$collector_views/operand_collector_fast.lib" }
gds = "build/operand_collector/final.gds"
report = "build/signoff_operand_collector/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after the first placement"

# Bus inputs that the register slave does not read
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hburst", "hprot"]
reason = "the slave answers sequential and non-sequential transfers alike, and every burst and protection type the same way"

[[allow]]
what = "unread_input"
names = ["hwdata[23]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no control register has a writable bit at 23 or 25 to 31, so synthesis removes the flops that would hold them"
