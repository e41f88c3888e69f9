{
  "top": "lancers_oc",
  "files": ["rtl/common/*.sv", "rtl/bank/*.sv", "rtl/collector/*.sv", "rtl/top/*.sv", "views/droop_thermal_monitor_stub.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lancers_oc_tb",
    "files": ["tb/monitor_stimulus.sv", "model/lancers_oc_model.sv", "tb/lancers_oc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=partial +seed=2", "+test=latency +seed=3", "+test=ecc +seed=4", "+test=ecc +seed=11", "+test=registers +seed=5", "+test=protocol +seed=6", "+test=hazards +seed=7", "+test=core_reset +seed=8", "+test=fabric_reset +seed=9", "+test=both_resets +seed=10", "+test=dispatch +seed=12"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lancers_oc_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram_256x64", "droop_thermal_monitor", "rf_bank", "operand_collector"],
  "platform": "asap7",
  "flow": {"config": "flow/lancers_oc/config.mk", "sdc": ["constraints/lancers_oc/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
