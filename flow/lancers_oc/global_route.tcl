# Top global route with its overflow kept

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Route, keeping the overflow at the collector's east corners
# The flow's own stage reroutes incrementally after its first route and stops there on any overflow, and a
# database written after a failed route holds no routes for the detailed router.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 5 \
  -congestion_report_iter_step 5 -allow_congestion -verbose

# Write the routes for the detailed router
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
