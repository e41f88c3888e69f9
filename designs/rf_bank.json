{
  "top": "rf_bank",
  "files": ["rtl/common/*.sv", "rtl/bank/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lancers_oc_tb",
    "files": ["rtl/common/*.sv", "rtl/bank/*.sv", "rtl/collector/*.sv", "rtl/top/*.sv", "views/droop_thermal_monitor_stub.sv",
              "tb/monitor_stimulus.sv", "model/lancers_oc_model.sv", "tb/lancers_oc_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=partial +seed=2", "+test=latency +seed=3", "+test=ecc +seed=4", "+test=ecc +seed=11", "+test=registers +seed=5", "+test=protocol +seed=6", "+test=hazards +seed=7", "+test=core_reset +seed=8", "+test=fabric_reset +seed=9", "+test=both_resets +seed=10"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lancers_oc_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rf_bank/config.mk", "sdc": ["constraints/rf_bank/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
