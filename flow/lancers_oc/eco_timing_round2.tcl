# Top ECO timing and plan, second round
# It starts from the routed result of the first round (variant eco) and plans what that round left: long wires
# that one buffer at their far end did not mend, the clock leaves that sign-off's clock check still finds, the
# pins over the slew limit whose driver stands far away, and hold at the macros' pins as their routed wires give
# it.

source $::env(TOP_FLOW_DIR)/eco_session.tcl
set clock_window $::env(ECO_PORT_WINDOW)
set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set slew_limit [expr {(1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) * $max_slew}]

source $::env(TOP_FLOW_DIR)/eco_clock.tcl
set wide_pins [port_path_registers]
lassign [farthest $wide_pins] offset pin
puts [format "eco: farthest register on a port path %+.1f ps at %s" $offset $pin]

# Repair setup: delay cells off failing paths, then larger cells
# No repeater goes on a setup path. On the first build the round put chains of them along the reset into banks
# 1 and 3 and along a write-bus feedback wire, planned on the extracted wire that each replaced; routed, their
# short nets took detours through the north channel, and setup at SS fell from -73.7 to -162.8 ps (run
# lancers_oc-16), so that a third round had to take them out again (run lancers_oc-17).
eco_remove_delay_cells
eco_report "delay cells"

# Name the long nets of failing paths and slew misses for guides of their own, timed on the guides' wire
# The incremental global route gives a new or changed net whatever capacity is left on its way: after the
# first round, far-load buffers' nets of 80 um took guides on M2 and M3 alone and 500 to 740 ps of wire delay
# at SS.
eco_guide_timed $slew_limit $::env(ECO_GUIDE_REACH)
eco_report "guided"
eco_resize_setup 2 40

# Repair slew: larger drivers, repeaters toward far loads, then a buffer among the far loads
eco_resize_slew_drivers $slew_limit
eco_report "slew drivers"
eco_repeat_slew $slew_limit eco2_slew_repeater
eco_report "slew repeaters"
set far_loads [eco_resize_slew $slew_limit]
eco_split_far_loads $far_loads [dict keys $far_loads] $slew_limit eco2_far_buffer
eco_report "far loads"

# Delay the clock of registers on port paths that stand early
# This follows the setup repair, whose larger cells would otherwise be judged against a leaf that has lost
# load. Each leaf net whose registers on port paths stand more than the window before the mean gets a BUFx4 beside
# them, their clock pins on its output, as the tree step gives such leaves. It stays if they come within the
# window without a lower worst setup slack or more than 2 ps of new setup shortfall: the leaf's other
# registers, on the paths that fail, see a lighter net. The hold repair below mends the hold paths into them,
# such as the scan path into single_previous[48]'s SI.
set mean [mean_clock_arrival clk slow]
set leaves [dict create]
foreach pin $wide_pins {
  if {[clock_arrival $pin slow] < $mean - $clock_window} {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {leaf pins} $leaves {
  set net [get_nets $leaf]
  set places [lmap pin $pins {pin_place $pin}]
  set x [median [lmap place $places {lindex $place 0}]]
  set y [expr {[median [lmap place $places {lindex $place 1}]] + 0.6}]
  set before [farthest $pins]
  set setup [setup_shortfall]
  set worst [worst_setup]
  set name eco2_clock_delay_$index
  plan_buffer $name BUFx4_ASAP7_75t_L $net $x $y $pins
  set after [farthest $pins]
  if {abs([lindex $after 0]) > $clock_window || [setup_shortfall] < $setup - 2.0 || [worst_setup] < $worst - 0.1} {
    remove_buffer $name
    puts [format "eco: %s left, a buffer takes its %d early registers from %+.1f to %+.1f ps" $leaf [llength $pins] \
      [lindex $before 0] [lindex $after 0]]
    continue
  }
  puts [format "eco: %s takes %d early registers from %+.1f to %+.1f ps" $name [llength $pins] [lindex $before 0] \
    [lindex $after 0]]
  incr index
}
eco_report "early registers"

# Bring the clock of registers on port paths that stand late forward
# A leaf buffer whose registers on port paths stand more than the window after the mean, and whose branch
# buffer stands 30 um or more away, takes a BUFx12f on the branch net at a share of the way to it, placed off
# the macros, the leaf buffer its only load. Both nets keep their shares of the extracted wire (plan_buffer). The
# share that leaves the leaf's registers nearest the mean stays if it brings them 5 ps or more nearer, without a
# lower worst setup slack or more than 2 ps of new setup shortfall. The branch buffer itself stays in place: a
# moved branch buffer's nets take the star estimate, which can miss the extracted arrivals by more than a move
# gains.
set mean [mean_clock_arrival clk slow]
set leaves [dict create]
foreach pin $wide_pins {
  if {[clock_arrival $pin slow] > $mean + $clock_window} {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {leaf pins} $leaves {
  set leaf_driver [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == output"]
  if {[llength $leaf_driver] != 1 || [get_property $leaf_driver is_port]} {
    continue
  }
  set leaf_input [get_pins -quiet -of_objects [get_cells -of_objects $leaf_driver] -filter "direction == input"]
  if {[llength $leaf_input] != 1} {
    continue
  }
  set branch_net [get_nets -of_objects $leaf_input]
  set branch [get_pins -quiet -of_objects $branch_net -filter "direction == output"]
  if {[llength $branch] != 1 || [get_property $branch is_port]} {
    continue
  }
  set source [pin_place $branch]
  set target [pin_place $leaf_input]
  if {[distance $source $target] < 30.0} {
    puts [format "eco: %s stands late (%+.1f ps) with its branch buffer %.1f um away" $leaf \
      [lindex [farthest $pins] 0] [distance $source $target]]
    continue
  }
  set before [farthest $pins]
  set setup [setup_shortfall]
  set worst [worst_setup]
  set name eco2_clock_repeater_$index
  set best ""
  foreach share {0.3 0.5 0.7} {
    set x [expr {[lindex $source 0] + $share * ([lindex $target 0] - [lindex $source 0])}]
    set y [expr {[lindex $source 1] + $share * ([lindex $target 1] - [lindex $source 1])}]
    if {![free_place $x $y]} {
      continue
    }
    plan_buffer $name BUFx12f_ASAP7_75t_L $branch_net $x $y [list $leaf_input]
    set after [farthest $pins]
    if {abs([lindex $after 0]) <= abs([lindex $before 0]) - 5.0 && [setup_shortfall] >= $setup - 2.0 &&
        [worst_setup] >= $worst - 0.1 && ($best eq "" || abs([lindex $after 0]) < abs([lindex $best 1]))} {
      set best [list $share [lindex $after 0] $x $y]
    }
    puts [format "eco: %s at %.0f%% of the way to %s, its registers %+.1f ps" $name [expr {100 * $share}] \
      [get_full_name $leaf_driver] [lindex $after 0]]
    remove_buffer $name
  }
  if {$best eq ""} {
    puts [format "eco: %s left, no repeater on its branch brings its %d late registers 5 ps nearer than %+.1f ps\
      without a setup loss" $leaf [llength $pins] [lindex $before 0]]
    continue
  }
  lassign $best share offset x y
  plan_buffer $name BUFx12f_ASAP7_75t_L $branch_net $x $y [list $leaf_input]
  puts [format "eco: %s at (%.1f, %.1f) takes %d late registers from %+.1f to %+.1f ps" $name $x $y [llength $pins] \
    [lindex $before 0] [lindex [farthest $pins] 0]]
  incr index
}
eco_report "late registers"

eco_clock_leaf_slew $clock_slew_limit $clock_window \
  {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
eco_report "clock slew"

# Repair hold
# The macros' pins take a margin of their own: flat timing read hold at the collector's pins up to 5 ps worse
# than its view (-13.4 ps against -8.3 ps at req_warp[1], run lancers_oc-15), and a staging SRAM's write data
# came out 15 ps short after the first round's route, where its plan had met the margin.
eco_repair_hold $slew_limit eco2_hold_delay
set hold_margin $::env(ECO_MACRO_HOLD_MARGIN)
eco_repair_hold $slew_limit eco2_macro_hold_delay u_collector/*
eco_repair_hold $slew_limit eco2_sram_hold_delay u_staging_buffer.*
set hold_margin $::env(ECO_HOLD_MARGIN)
eco_report "planned"
lassign [farthest $wide_pins] offset pin
puts [format "eco: farthest register on a port path %+.1f ps at %s" $offset $pin]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -violators

# Name the long nets of this plan's own buffers for guides too
eco_guide_nets $::env(ECO_GUIDE_REACH)

# Every buffer keeps the net that the plan gave it
set ::plan [lmap command $::plan {expr {[lindex $command 0] eq "eco_buffer" ? [lreplace $command 0 0 eco_insert] : $command}}]
eco_write_plan $::env(ECO_PLAN)
exit
