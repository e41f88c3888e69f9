# Top ECO procedures that bring late registers on port paths toward the mean
# Sourced by the third round's plan after eco_clock.tcl: a branch of the tree taken off a detour, and larger
# leaf drivers.

# Take a branch of the tree off a detour
# The tree builder can hang a branch buffer on a buffer of one load that stands tens of microns away, while a net
# of the tree above passes beside the branch buffer: in run lancers_oc-27, clkbuf_5_21_0_clk_regs stood 55 um east
# of its one load, the branch buffer wire18235 of the load-return registers, whose clock so ran east and back
# again, and those registers stood 47 to 53 ps after the mean. Such a driver moves beside its load and takes its
# input from its own input net or from one of the two nets of the tree above it whose driver stands within 30 um
# (so that no new clock wire is longer than that, since a long one's star estimate can miss the route by more
# than the step gains: wire18235's own move in the first round missed by 43.5 ps), whichever brings the branch's late
# registers nearest the mean, without a worst setup slack lower by more than 10 ps or a register on a port path
# farther from the mean than the window or the farthest before, give or take the mean's own shift (the branch's
# registers coming earlier move the mean, and every other register with it; the leaf step after this one takes
# such a register back). The driver's output net is
# then a few microns long and takes the star estimate; the input net that it joins keeps its extracted model, its
# wire capacitance grown by a star wire to the driver, and the net that it leaves keeps its own. The setup and
# hold repairs that follow this step see the moved clock. pins are the registers on port paths.
proc eco_tree_shortcut {pins window} {
  set mean [mean_clock_arrival clk slow]
  set drivers {}
  foreach pin $pins {
    if {[clock_arrival $pin slow] <= $mean + $window} {
      continue
    }
    set leaf [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $leaf] != 1 || [get_property $leaf is_port]} {
      continue
    }
    set branch_input [get_pins -quiet -of_objects [get_cells -of_objects $leaf] -filter "direction == input"]
    if {[llength $branch_input] != 1} {
      continue
    }
    set branch [get_pins -quiet -of_objects [get_nets -of_objects $branch_input] -filter "direction == output"]
    if {[llength $branch] != 1 || [get_property $branch is_port]} {
      continue
    }
    set load [get_pins -quiet -of_objects [get_cells -of_objects $branch] -filter "direction == input"]
    if {[llength $load] != 1} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_port] ||
        [llength [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == input"]] != 1 ||
        [distance [pin_place $driver] [pin_place $load]] < 30.0} {
      continue
    }
    dict lappend drivers [list [get_full_name $driver] [get_full_name $load]] $pin
  }
  dict for {key late} $drivers {
    lassign $key driver_name load_name
    set driver [get_pins $driver_name]
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set input_name [get_full_name $input]
    set own [get_full_name [get_nets -of_objects $input]]
    set output [get_full_name [get_nets -of_objects $driver]]

    # The tree's nets above the driver, up to two levels
    set candidates [list $own]
    set net $own
    for {set level 0} {$level < 2} {incr level} {
      set above [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $above] != 1 || [get_property $above is_port]} {
        break
      }
      set above_input [get_pins -quiet -of_objects [get_cells -of_objects $above] -filter "direction == input"]
      if {[llength $above_input] != 1} {
        break
      }
      set net [get_full_name [get_nets -of_objects $above_input]]
      lappend candidates $net
    }

    # A free place beside the load
    lassign [pin_place [get_pins $load_name]] x y
    set place ""
    foreach {dx dy} {0.0 1.08 0.0 -1.08 2.0 0.0 -2.0 0.0 0.0 2.16 0.0 -2.16} {
      if {[free_place [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set place [list [expr {$x + $dx}] [expr {$y + $dy}]]
        break
      }
    }
    if {$place eq ""} {
      puts "eco: $name stays, no free place beside $load_name"
      continue
    }
    set before [farthest $late]
    set reach [expr {max($window, abs([lindex [farthest $pins] 0]))}]
    set mean [mean_clock_arrival clk slow]
    set worst [worst_setup]
    set inst [db_inst $cell]
    set origin [$inst getLocation]
    set models [dict create]
    foreach net [concat $candidates [list $output]] {
      dict set models $net [net_model [get_nets $net]]
    }
    set best ""
    foreach candidate $candidates {
      set source [get_pins -of_objects [get_nets $candidate] -filter "direction == output"]
      if {[distance [pin_place $source] $place] > 30.0} {
        puts [format "eco: %s not on %s, whose driver stands %.1f um from the place beside %s" $name $candidate \
          [distance [pin_place $source] $place] $load_name]
        continue
      }
      eco_shortcut_apply $inst $input_name $candidate $place $models $own $output
      set after [farthest $late]
      set all [farthest $pins]
      set setup [worst_setup]
      puts [format "eco: %s beside %s on %s, its late registers %+.1f ps, all registers on port paths %+.1f ps at %s,\
        setup at slow %.1f ps" $name $load_name $candidate [lindex $after 0] [lindex $all 0] [lindex $all 1] $setup]
      if {$setup >= $worst - 10.0 && abs([lindex $after 0]) < abs([lindex $before 0]) - 1.0 &&
          abs([lindex $all 0]) <= $reach + abs([mean_clock_arrival clk slow] - $mean) + 0.5 &&
          ($best eq "" || abs([lindex $after 0]) < abs([lindex $best 1]))} {
        set best [list $candidate [lindex $after 0]]
      }
      eco_shortcut_undo $inst $input_name $origin $models $own
    }
    if {$best eq ""} {
      puts [format "eco: %s stays, no net brings its %d late registers nearer than %+.1f ps" $name [llength $late] \
        [lindex $before 0]]
      continue
    }
    lassign $best candidate offset
    eco_shortcut_apply $inst $input_name $candidate $place $models $own $output
    if {$candidate ne $own} {
      lappend ::plan [list eco_reconnect $input_name $candidate]
    }
    lappend ::plan [list eco_move [$inst getName] {*}$place]
    puts [format "eco: %s moves beside %s and takes its input from %s, its %d late registers %+.1f to %+.1f ps" \
      $name $load_name $candidate [llength $late] [lindex $before 0] $offset]
  }
}

# Move a driver of the tree to a place and its input onto a net, with the wire models that eco_tree_shortcut gives
proc eco_shortcut_apply {inst input_name net place models own output} {
  set iterm [db_iterm [get_pins $input_name]]
  if {$net ne $own} {
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets $net]]
  }
  lassign $place x y
  $inst setLocation [expr {round($x * $::eco_dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($y * $::eco_dbu) - [[$inst getMaster] getHeight] / 2}]
  if {$net ne $own} {
    apply_model [dict get $models $own]
  }
  set model [dict get $models $net]
  lassign $model source pi
  lassign $pi c2 rpi c1
  set length [distance [pin_place $source] $place]
  set added [expr {$::wire_c * $length}]
  apply_model $model [dict create $input_name [expr {$::wire_r * $length * ($::wire_c * $length / 2.0 + 0.6)}]] \
    [expr {($c1 + $c2 + $added) / ($c1 + $c2)}]
  estimate_net [get_nets $output]
}

proc eco_shortcut_undo {inst input_name origin models own} {
  set iterm [db_iterm [get_pins $input_name]]
  if {[[$iterm getNet] getName] ne $own} {
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets $own]]
  }
  $inst setLocation {*}$origin
  dict for {net model} $models {
    apply_model $model
  }
}

# Larger leaf drivers for late registers on port paths
# A leaf whose registers on port paths stand more than the window after the mean takes the larger master that
# brings them nearest the mean, without a lower worst setup slack or a larger hold shortfall; the leaf's wire
# stays where it is. In run lancers_oc-27 a BUFx8 leaf at the end of a 150 um branch held u_writer.wr_mask[25]
# 58.8 ps after the mean, and a BUFx12f in its place read +43.6 ps.
proc eco_late_leaf_resize {pins window masters} {
  set mean [mean_clock_arrival clk slow]
  set leaves [dict create]
  foreach pin $pins {
    if {[clock_arrival $pin slow] > $mean + $window} {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {leaf late} $leaves {
    set driver [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_port]} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set ::eco_late $late
    set ::eco_all $pins
    set ::eco_worst [worst_setup]
    set ::eco_reach [expr {max($window, abs([lindex [farthest $pins] 0]))}]
    set ::eco_sinks [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] \
      -filter "direction == input"]] -filter "direction != input || lib_pin_name != CLK"]
    set ::eco_hold [hold_shortfall_through $::eco_sinks]
    set before [farthest $late]
    set old [get_property $inst ref_name]
    try_masters $inst $masters {
      expr {[worst_setup] >= $::eco_worst - 0.1 && [hold_shortfall_through $::eco_sinks] >= $::eco_hold - 0.1 &&
        abs([lindex [farthest $::eco_all] 0]) <= $::eco_reach + 0.1 ? -abs([lindex [farthest $::eco_late] 0]) : ""}}
    puts [format "eco: leaf %s (%s to %s), its late registers %+.1f to %+.1f ps" [get_full_name $driver] $old \
      [get_property $inst ref_name] [lindex $before 0] [lindex [farthest $late] 0]]
  }
}
