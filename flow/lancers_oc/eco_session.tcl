# Top ECO session: the routed top extracted and timed as sign-off does
# The ECO's planning rounds and its check source this file first.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract the routed layout as sign-off does
# The extraction rules carry no via resistance, so the cuts take the platform's values (kilohms in setRC.tcl).
# Extraction rewrites this session's wires, so this session writes no database.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line via kilohms} [regexp -all -inline -line {set_layer_rc -via (V\d) -resistance (\S+)} [read $channel]] {
  [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
close $channel
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Time the functional mode as sign-off does
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file dirname $::env(TOP_FLOW_DIR)]/common/eco_plan.tcl
source [file dirname $::env(TOP_FLOW_DIR)]/common/clock_tree.tcl
source $::env(TOP_FLOW_DIR)/clock_tree.tcl

# Port registers' clock pins
# Sign-off holds them within 5% of the period of the registers' mean arrival.
set port_pins {}
foreach pin [top_clock_port_registers] {
  sta::worst_slack_cmd max
  if {[dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]} {
    lappend port_pins $pin
  }
}

# Farthest port register from the mean at the slow corner, in ps, with its pin
proc port_skew {} {
  set mean [mean_clock_arrival clk slow]
  set worst 0.0
  set worst_pin ""
  foreach pin $::port_pins {
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Report the figures
set max_slew $::env(ECO_MAX_SLEW_PS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
proc eco_report {label} {
  set near [llength [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::setup_margin]]
  set failing [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max 0]]
  set over [llength [slew_violators $::max_slew]]
  lassign [port_skew] skew pin
  puts [format "eco %s: setup at slow %.1f ps (%d endpoints under %g ps), hold %.1f ps (%d endpoints under 0), %d pins over %g ps, port skew %+.1f ps at %s, utilization %.3f%%" \
    $label [worst_setup] $near $::setup_margin [worst_hold] $failing $over $::max_slew $skew $pin [eco_utilization]]
}
eco_report $::env(ECO_LABEL)
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner slow -fields {slew cap fanout} -digits 1
