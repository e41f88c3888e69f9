# Repair on the global routes, setup ahead of hold

# Repair slew and capacitance with the level's margins, and route what changed
# With ENABLE_RESISTANCE_AWARE, the changed nets are assigned layers by resistance too, as the first route was.
set groute_res_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1} {
  set groute_res_aware -resistance_aware
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$groute_res_aware
estimate_parasitics -global_routing

# Repair setup with a margin for detailed routing, then hold
# Hold repair keeps to the setup margin that it is given, so an SRAM input that needs both is left short of
# hold. Given none, it may spend the margin on such a path.
repair_timing_helper -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
repair_timing_helper -hold -setup_margin 0 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$groute_res_aware
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
