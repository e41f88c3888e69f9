# Top repair on the global routes, then the supplies of the cells that it added
#
# Slew and capacitance are repaired on a star estimate whose signal wire is scaled to the extraction, inside an
# incremental route. On the global routes' own parasitics the repair's incremental route stopped with GRT-0183
# (heap underflow in the 3D maze) on a net of one of its own buffers: the repair puts buffers where a wire's
# Steiner point falls, and 22 stood over the partitions and the staging SRAMs, where no cell can stand
# (trial lancers_oc-29; the flow's stock repair stopped the same way in trial lancers_oc-28). Inside an
# incremental route the buffers are legalized before the router sees them. The star estimate with the
# platform's signal wire found 9 slew violations where the global routes had 96; scaled by 1.5 in resistance
# and 1.8 in capacitance, the factors by which the ECO planner's star estimate meets the extraction
# (ECO_WIRE_R_SCALE and ECO_WIRE_C_SCALE in mk/top.mk), it left 7 on the global routes.
#
# Setup is then repaired on the global routes with a margin for detailed routing (GROUTE_SETUP_MARGIN, ps), as
# the bank's repair does: run lancers_oc-27 ended the stage at +0.2 ps of setup at SS with no margin, and its
# detailed route read -101.0 ps. Hold follows with no setup margin, since hold repair keeps to the setup margin
# that it is given and would leave an SRAM input that needs both short of hold.
#
# Each new hold cell that stands 20 um or more from its loads then moves beside them. Hold repair put delay cells
# beside the input ports, whose nets run up to 130 um over a bank to their input buffers, and a delay cell's slow
# edge on such a net broke the slew limit and cost its path's setup: one trial read +40.5 ps after setup repair
# and -196.8 ps once the hold cells were routed. Beside their loads, a stronger driver carries the length: the
# stage then ended at +29.6 ps of setup, -1.2 ps of hold and 31 slew violations (trial lancers_oc-29). A second
# pass of setup, hold and the move, timed on the first pass's routes, ended at -29.1 ps once its own changes were
# routed, so the repair makes one pass.

set ::groute_res_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1} {
  set ::groute_res_aware -resistance_aware
}

proc groute_state {label} {
  puts [format "groute repair: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Move each hold cell that stands GROUTE_HOLD_REACH um or more from its loads beside them, inside an
# incremental route, and route what moved
proc groute_hold_cells_to_loads {reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set box [$inst getBBox]
    if {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2) < $reach * $dbu} {
      continue
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
  puts "groute repair: $moved hold cells moved beside their loads"
  detailed_placement
  global_route -end_incremental {*}$::groute_res_aware
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
groute_state "global routes"

# Slew and capacitance on the scaled star estimate, legalized before the router sees the new buffers
global_route -start_incremental
set_wire_rc -signal -resistance [expr {1.5 * 3.23151e-02}] -capacitance [expr {1.8 * 1.73323e-01}]
estimate_parasitics -placement
groute_state "scaled star estimate"
repair_design_helper
detailed_placement
global_route -end_incremental {*}$::groute_res_aware
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
groute_state "slew repair routed"

# Setup with the margin, then hold, and the hold cells beside their loads
repair_timing_helper -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
repair_timing_helper -hold -setup_margin 0 -max_buffer_percent 40
groute_state "repaired"
groute_hold_cells_to_loads $::env(GROUTE_HOLD_REACH)
write_guides $::env(RESULTS_DIR)/route.guide
groute_state "final"
report_tns
report_check_types -max_slew -max_capacitance -violators
source $::env(TOP_FLOW_DIR)/route_supply.tcl
