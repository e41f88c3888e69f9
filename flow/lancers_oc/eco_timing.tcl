# Top ECO timing and plan, first round

source $::env(TOP_FLOW_DIR)/eco_session.tcl

# A check of a result ends here
# The flow sources this script at the top level, where only exit ends it.
if {![info exists ::env(ECO_PLAN)]} {
  exit
}

# Give each partition's clock pin a buffer of its own
# The tree drives the partitions' clock pins from two BUFx24 over long wires, which reach the pins with
# 200 to 350 ps of slew at the slow corner. Inside a partition the clock port fans out to branches whose
# first buffers see that slow edge at the end of the long wire, which the partition's own sign-off does not
# see, and flat timing found hold misses inside every bank from it. A BUFx12f beside each pin takes the slow
# edge instead. Flat timing with such buffers modelled gave +5.5 ps on the worst pair in each bank.
foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_collector} {
  set pin [get_pins $partition/clk]
  set before [clock_arrival $pin slow]
  set box [[db_inst [get_cells $partition]] getBBox]
  lassign [pin_place $pin] x y
  set edges [list [expr {abs($x - [$box xMin] / $eco_dbu)}] [expr {abs($x - [$box xMax] / $eco_dbu)}] \
    [expr {abs($y - [$box yMin] / $eco_dbu)}] [expr {abs($y - [$box yMax] / $eco_dbu)}]]
  set side [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
  set x [expr {$x + [lindex {-2.0 2.0 0.0 0.0} $side]}]
  set y [expr {$y + [lindex {0.0 0.0 -1.5 1.5} $side]}]
  set name [string map {u_ {}} $partition]_clock_buffer
  plan_buffer $name BUFx12f_ASAP7_75t_L [get_nets -of_objects $pin] $x $y [list $pin]
  puts [format "eco: %s takes %s at (%.1f, %.1f), arrival %.1f to %.1f ps, slew %.1f ps" $partition $name $x $y \
    $before [clock_arrival $pin slow] [get_property $pin slew_max]]
}
eco_report "partition clocks"

# Bring late branches of port registers to their loads
# The tree builder left some branch buffers tens of microns from the leaf buffers that they drive, whose port
# registers then stand far after the mean. Each such branch buffer moves to the middle of its loads, and stays
# there if the port registers come nearer the mean.
set window $::env(ECO_PORT_WINDOW)
set mean [mean_clock_arrival clk slow]
set branches {}
foreach pin $port_pins {
  if {[clock_arrival $pin slow] < $mean + $window} {
    continue
  }
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set branch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $leaf \
    -filter "direction == input"]] -filter "direction == output"]]
  set name [get_full_name $branch]
  if {[lsearch -exact $branches $name] < 0} {
    lappend branches $name
  }
}
foreach name $branches {
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [center [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    } else {
      lappend dummies [[$iterm getInst] getName]
    }
  }
  lassign [center [$inst getBBox]] old_x old_y
  set target [list [median $xs] [median $ys]]
  if {[distance [list $old_x $old_y] $target] < 20.0} {
    continue
  }

  # Move the buffer and the tree's dummy loads on its net
  # It stops at the fraction of the way that leaves the port registers nearest the mean. The moved cells' nets
  # take the star estimate at every place, the first one too.
  # The star estimate can miss the extracted port skew at the buffer's own place by more than a move gains. A
  # move must gain more than that error, and a buffer that stays keeps its nets' extracted models.
  set cells [concat [list $name] $dummies]
  set measured [lindex [port_skew] 0]
  set models {}
  foreach cell $cells {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set model [net_model [get_nets [$net getName]]]
      if {[llength $model]} {
        lappend models $model
      }
    }
  }
  set origins [lmap cell $cells {center [[$block findInst $cell] getBBox]}]
  foreach cell $cells origin $origins {
    plan_move $cell {*}$origin
  }
  set ::plan [lrange $::plan 0 end-[llength $cells]]
  set before [port_skew]
  set model_error [expr {abs([lindex $before 0] - $measured)}]
  set best 0.0
  set best_skew [lindex $before 0]
  foreach fraction {0.2 0.4 0.6 0.8 1.0} {
    set x [expr {$old_x + $fraction * ([lindex $target 0] - $old_x)}]
    set y [expr {$old_y + $fraction * ([lindex $target 1] - $old_y)}]
    foreach cell $cells {
      plan_move $cell $x $y
    }
    set skew [lindex [port_skew] 0]
    puts [format "eco: %s %.0f%% of the way to its loads, port skew %+.1f ps" $name [expr {100 * $fraction}] $skew]
    if {abs($skew) < abs($best_skew) - 0.1} {
      set best $fraction
      set best_skew $skew
    }
  }
  foreach cell $cells origin $origins {
    plan_move $cell {*}$origin
  }
  set ::plan [lrange $::plan 0 end-[expr {6 * [llength $cells]}]]
  set gain [expr {abs([lindex $before 0]) - abs($best_skew)}]
  if {$best > 0.0 && $gain <= $model_error} {
    puts [format "eco: %s stays at (%.1f, %.1f): its move gains %.1f ps in the estimate, which misses the extracted\
      port skew at its place by %.1f ps (%+.1f against %+.1f ps)" $name $old_x $old_y $gain $model_error \
      [lindex $before 0] $measured]
    set best 0.0
  }
  if {$best == 0.0} {
    foreach model $models {
      apply_model $model
    }
  }
  if {$best > 0.0} {
    set x [expr {$old_x + $best * ([lindex $target 0] - $old_x)}]
    set y [expr {$old_y + $best * ([lindex $target 1] - $old_y)}]
    foreach cell $cells {
      plan_move $cell $x $y
    }
    puts [format "eco: %s and %d dummy loads move from (%.1f, %.1f) to (%.1f, %.1f), port skew %+.1f to %+.1f ps" \
      $name [llength $dummies] $old_x $old_y $x $y [lindex $before 0] $best_skew]
  }
}
eco_report "clock"

# Repair setup, slew and hold
eco_remove_delay_cells
eco_report "delay cells"
eco_resize_setup 2 40
set slew_limit [expr {(1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) * $max_slew}]
set far_loads [eco_resize_slew $slew_limit]
set slew_nets [dict keys $far_loads]
eco_report "slew"
set far_loads [eco_setup_far_loads $far_loads]
eco_split_far_loads $far_loads $slew_nets $slew_limit eco_far_buffer
eco_report "far loads"
eco_repair_hold $slew_limit eco_hold_delay
eco_report "planned"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -violators

# Name the long nets of this plan's own buffers for guides of their own on M4 to M7
# The incremental global route gives a new net whatever capacity is left on its way, which on this top's crowded
# west and north can be M2 and M3 alone.
eco_guide_nets $::env(ECO_GUIDE_REACH)
eco_write_plan $::env(ECO_PLAN)
