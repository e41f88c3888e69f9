# Top clock tree pieces

source $::env(COMMON_DIR)/clock_tree.tcl

# Read a partition's clock insertion delay from its slow view, in ps
# write_timing_model gives a partition with a built tree a max_clock_tree_path arc on its clock pin. The middle
# entry of its table, over the clock's input slew, stands for the partition's latency. A view without the arc
# (a partition before its tree) gives 0.
proc top_clock_view_latency {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  set start [string first "max_clock_tree_path" $text]
  if {$start < 0} {
    return 0.0
  }
  if {![regexp -start $start {values\s*\(([^)]*)\)} $text -> table]} {
    return 0.0
  }
  set numbers [regexp -all -inline {[-0-9.eE+]+} $table]
  set numbers [lsort -real $numbers]
  return [expr {$scale * [lindex $numbers [expr {[llength $numbers] / 2}]]}]
}

# Take the clock pins of the named macros off a clock net before the tree is built
proc top_clock_detach_macros {clock_net_name masters} {
  set net [[ord::get_db_block] findNet $clock_net_name]
  set ::clock_tree_macro_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    lappend ::clock_tree_macro_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  puts "clock tree: [llength $::clock_tree_macro_pins] clock pins of $masters taken off $clock_net_name"
}

# Place a branch buffer just outside a macro, beside its clock pin
# A staging SRAM's pins face its neighbour's pin channel, so its buffer goes below it. Any other macro gets
# its buffer beyond the edge that carries the pin, clear of the monitor's 4 um halo and the row halos.
proc top_clock_place_buffer {buffer inst pin_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin [[$inst findITerm $pin_name] getBBox]
  set macro [$inst getBBox]
  set master [$buffer getMaster]
  set offset [expr {round(4.5 * $units)}]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set x [expr {[$pin xMin] - 2 * $units}]
    set y [expr {[$macro yMin] - 3 * $units}]
  } else {
    set distances [dict create \
      bottom [expr {$pin_y - [$macro yMin]}] top [expr {[$macro yMax] - $pin_y}] \
      left [expr {$pin_x - [$macro xMin]}] right [expr {[$macro xMax] - $pin_x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    switch $edge {
      bottom { set x $pin_x; set y [expr {[$macro yMin] - $offset - [$master getHeight]}] }
      top { set x $pin_x; set y [expr {[$macro yMax] + $offset}] }
      left { set x [expr {[$macro xMin] - $offset - [$master getWidth]}]; set y $pin_y }
      right { set x [expr {[$macro xMax] + $offset}]; set y $pin_y }
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# List the candidate nets whose drivers lie within a reach (um) of a buffer, or the nearest three
proc top_clock_nearby {candidates buffer reach} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$buffer getBBox]
  set by_distance {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($units)}]
    lappend by_distance [list $distance $candidate]
  }
  set by_distance [lsort -real -index 0 $by_distance]
  set found {}
  foreach entry $by_distance {
    if {[lindex $entry 0] <= $reach || [llength $found] < 3} {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# Mean clock arrival of the registers that capture a macro's outputs
# The monitor's outputs are registered with 140 ps of clock to output, so its hold at the capturing registers
# depends on their arrival alone, and the mean over the whole tree left it 90 ps short.
proc top_clock_receiver_mean {inst_name corner} {
  set block [ord::get_db_block]
  set nets {}
  foreach term [[$block findInst $inst_name] getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }

  # Follow each output through buffers and gates to the registers that take it
  set total 0.0
  set count 0
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
          if {$clock_pin eq ""} continue
          set total [expr {$total + [clock_tree_arrival $clock_pin $corner]}]
          incr count
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {$count == 0} {
    utl::error FLW 952 "clock tree: no register captures the outputs of $inst_name"
  }
  puts [format "clock tree: %d registers capture the outputs of %s" $count $inst_name]
  return [expr {$total / $count}]
}

# Hang each macro's clock pins on the registers' tree through one buffer beside it
# The buffer's input joins the net of the tree whose arrival, plus the branch's own delay, comes nearest to
# the registers' mean arrival at the slow corner. An SRAM or the monitor takes a net driven within
# CLOCK_MACRO_REACH of it, because a long branch from a trunk comes late and loads the trunk. The branch delay
# is measured and the choice made again.
proc top_clock_attach_macros {clock_net_name} {
  if {[llength $::clock_tree_macro_pins] == 0} {
    return
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock_net_name slow]

  # Arrivals and places of the free nets' drivers
  set candidates {}
  foreach net [clock_tree_free_nets $clock_net_name] {
    set driver [clock_tree_net_pins [$net getName] output]
    set box [[[$net getFirstOutput] getInst] getBBox]
    lappend candidates [list $net [clock_tree_arrival $driver slow] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 951 "clock tree: no buffered net on $clock_net_name to hang the macros on"
  }

  # Group the pins by macro, one buffer for each, a stronger one for a partition
  set partitions [lmap lib_file $::env(CLOCK_VIEW_LIBS) {regsub {_slow$} [file rootname [file tail $lib_file]] {}}]
  set pins_of [dict create]
  foreach entry $::clock_tree_macro_pins {
    lassign $entry inst_name pin_name
    dict lappend pins_of $inst_name $pin_name
  }
  set buffers {}
  set ::clock_tree_macro_nets {}
  set index 0
  dict for {inst_name pin_names} $pins_of {
    set inst [$block findInst $inst_name]
    set buffer_name $::env(CLOCK_MACRO_BUFFER)
    if {[[$inst getMaster] getName] in $partitions} {
      set buffer_name $::env(CLOCK_PARTITION_BUFFER)
    }
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_name] "clock_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clock_macro_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $net
    }
    top_clock_place_buffer $buffer $inst [lindex $pin_names 0]
    lappend ::clock_tree_macro_nets [$net getName]
    set target $mean
    if {[[$inst getMaster] getName] eq "droop_thermal_monitor"} {
      set target [top_clock_receiver_mean $inst_name slow]
    }
    lappend buffers [list $buffer [$net getName] $target [lindex $candidates 0 1] \
      [top_clock_nearby $candidates $buffer $::env(CLOCK_MACRO_REACH)]]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement

  # Choose each branch's driver, measuring the branch delay after each choice
  for {set round 0} {$round < 3} {incr round} {
    set chosen {}
    foreach entry $buffers {
      lassign $entry buffer branch target driver_arrival nearby
      set delay 25.0
      if {$round > 0} {
        set delay [expr {[clock_tree_arrival [lindex [clock_tree_net_pins $branch input] 0] slow] - $driver_arrival}]
      }
      set best ""
      foreach candidate $nearby {
        lassign $candidate net arrival
        set error [expr {abs($arrival + $delay - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      lassign $best net arrival
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      lappend chosen [list $buffer $branch $target $arrival $nearby]
    }
    set buffers $chosen
    detailed_placement
    estimate_parasitics -placement
  }

  foreach entry $buffers {
    lassign $entry buffer branch target driver_arrival nearby
    set pin [lindex [clock_tree_net_pins $branch input] 0]
    puts [format "clock tree: %s on %s, arrival %.1f ps at slow, target %.1f ps (registers' mean %.1f ps)" \
      [get_full_name $pin] [[[$buffer findITerm A] getNet] getName] [clock_tree_arrival $pin slow] $target $mean]
  }
}

# Report each partition's flops' clock arrival against the top's registers
# A partition's flops see the clock at its pin's arrival plus the insertion delay that its view gives.
proc top_clock_partition_report {clock_name file_name} {
  set channel [open $file_name w]
  foreach lib_file $::env(CLOCK_VIEW_LIBS) {
    set cell [regsub {_slow$} [file rootname [file tail $lib_file]] {}]
    set latency [top_clock_view_latency $lib_file]
    set mean [mean_clock_arrival $clock_name slow]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $cell} {
        continue
      }
      set pin [get_pins [$inst getName]/$clock_name]
      set arrival [clock_tree_arrival $pin slow]
      set line [format "partition %s: pin %.1f ps, view's insertion delay %.1f ps, flops at %.1f ps against the registers' mean %.1f ps at slow" \
        [$inst getName] $arrival $latency [expr {$arrival + $latency}] $mean]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

# Report the registers' clock arrivals and each macro branch's at both corners
proc top_clock_report {clock_name file_name} {
  set channel [open $file_name w]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name]
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $latencies {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lines [list [format "clock %s at %s: %d register pins, insertion delay %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
      $clock_name $corner [llength $times] $low $high $mean [expr {$high - $low}]]]
    if {$clock_name eq "clk"} {
      foreach branch $::clock_tree_macro_nets {
        foreach pin [clock_tree_net_pins $branch input] {
          lappend lines [format "  macro %s at %s: %.1f ps" [get_full_name $pin] $corner [clock_tree_arrival $pin $corner]]
        }
      }
    }
    foreach line $lines {
      puts $line
      puts $channel $line
    }
  }
  close $channel
}


# List the clock pins of the registers on port paths
# These are the registers that an input reaches or an output comes from without passing another register. The
# test controls reach every scan flop, and sign-off holds them constant in the functional mode, so they are left
# out, as are the clocks.
proc top_clock_port_registers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # Walk forward from the inputs and back from the outputs through the logic
  set registers [dict create]
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne $direction || $name in $clock_ports || [regexp {^(scan_|test_mode)} $name]} {
        continue
      }
      if {[$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
          if {$direction eq "INPUT" ? ![$term isInputSignal] : ![$term isOutputSignal]} {
            continue
          }
          set inst [$term getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          if {[$master isSequential]} {
            dict set registers [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            set wanted [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$wanted && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }

  set pins {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# List the clock pins of the registers on port paths that a clock reaches
proc top_clock_port_pins {clock_name} {
  set pins {}
  foreach pin [top_clock_port_registers] {
    sta::worst_slack_cmd max
    if {$clock_name in [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]]} {
      lappend pins $pin
    }
  }
  puts "clock tree: [llength $pins] clock pins of port registers on $clock_name"
  return $pins
}

# Delay the leaves whose port registers are clocked well before the mean
# Sign-off holds the registers on port paths within 5% of the period of the registers' mean arrival. The tree
# builder balances the partitions' insertion delay against the registers and leaves some leaves of port
# registers tens of picoseconds early. Each such leaf net gets a buffer between its driver and its sinks, in
# up to three rounds, until its port registers lie within the window below the mean. Late registers are only
# reported.
proc top_clock_delay_port_leaves {clock_name window buffer_name} {
  set block [ord::get_db_block]
  set pins [top_clock_port_pins $clock_name]
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock_name slow]
    set early [dict create]
    set late 0
    foreach pin $pins {
      set arrival [clock_tree_arrival $pin slow]
      if {$arrival < $mean - $window} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set early [$net getName] $net
      } elseif {$arrival > $mean + $window} {
        incr late
      }
    }
    puts [format "clock tree: round %d, mean %.1f ps, %d early leaf nets, %d late port registers" \
      $round $mean [dict size $early] $late]
    if {[dict size $early] == 0} {
      break
    }

    # Put a buffer after each early leaf's driver
    dict for {name net} $early {
      set buffer "clock_port_buffer_$added"
      insert_buffer -buffer_cell $buffer_name -net [get_nets $name] -buffer_name $buffer \
        -net_name "clock_port_net_$added"
      foreach candidate [list [$block findNet "clock_port_net_$added"] $net] {
        if {$candidate ne "NULL"} {
          $candidate setSigType CLOCK
        }
      }
      incr added
    }
  }
  puts "clock tree: $added buffers put on early port-register leaves"
}

# The buffer that drives a net of the tree, or "" where a port, a gate or no cell drives it
proc top_clock_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getInst]
    }
  }
  if {[llength $outputs] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set inst [lindex $outputs 0]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# The number of cell inputs on a net
proc top_clock_net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The Manhattan distance in um between an instance's centre and a point in database units
proc top_clock_distance {inst x y} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($units)}]
}

# The register among pins farthest from the registers' mean at the slow corner, as {offset_ps pin_name}
proc top_clock_farthest {clock_name pins} {
  set mean [mean_clock_arrival $clock_name slow]
  set best [list 0.0 ""]
  foreach pin $pins {
    set offset [expr {[clock_tree_arrival $pin slow] - $mean}]
    if {abs($offset) > abs([lindex $best 0])} {
      set best [list $offset [get_full_name $pin]]
    }
  }
  return $best
}

proc top_clock_worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# Move a driver of the tree to a place and its input onto a net
proc top_clock_shortcut_apply {driver net x y} {
  set input [$driver findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# Take branches of the tree with late port registers off their detours
# The tree builder can drive a branch buffer through a buffer of one load that stands tens of microns away,
# while a net of the tree above passes beside the branch. In run lancers_oc-27 the load-return registers' branch
# buffer was driven by a buffer 55 um east of it, which a tree buffer 19 um farther west fed, so that their clock
# ran east and back again: those registers, which the load-return ports reach, stood 47 to 53 ps after the
# registers' mean at sign-off's port-skew check, against its window of 45.45 ps. Each such driver above a leaf of
# late port registers that stands at least the reach (um) from its one load moves beside that load and takes its
# input from its own input net or from one of the two nets of the tree above it whose driver stands within the
# reach of the new place, whichever brings the branch's late port registers nearest the mean, without taking any
# port register farther from the mean than the window or the farthest before (give or take the mean's own
# shift), and without lowering the worst setup slack by more than 10 ps. The choice is judged on placement
# estimates, before the SRAMs and the monitor join the tree, so that their branches see the moved clock.
proc top_clock_shortcut_detours {clock_name window reach} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set pins [top_clock_port_pins $clock_name]
  set mean [mean_clock_arrival $clock_name slow]

  set drivers [dict create]
  foreach pin $pins {
    if {[clock_tree_arrival $pin slow] <= $mean + $window} {
      continue
    }
    set leaf [top_clock_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf eq ""} {
      continue
    }
    set branch [top_clock_driver [[$leaf findITerm A] getNet]]
    if {$branch eq ""} {
      continue
    }
    set input [[$branch findITerm A] getNet]
    set driver [top_clock_driver $input]
    if {$driver eq "" || [top_clock_net_loads $input] != 1} {
      continue
    }
    set box [$branch getBBox]
    if {[top_clock_distance $driver [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]] < $reach} {
      continue
    }
    dict lappend drivers [list [$driver getName] [$branch getName]] $pin
  }
  puts "clock tree: [dict size $drivers] drivers of late port registers' branches stand $reach um or more from their load"

  set moved 0
  dict for {key late} $drivers {
    lassign $key driver_name branch_name
    set driver [$block findInst $driver_name]
    set branch [$block findInst $branch_name]
    set own [[$driver findITerm A] getNet]
    set candidates [list $own]
    set net $own
    for {set level 0} {$level < 2} {incr level} {
      set above [top_clock_driver $net]
      if {$above eq ""} {
        break
      }
      set net [[$above findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      lappend candidates $net
    }

    # The place one row above the branch buffer, which the legalizer settles
    set box [$branch getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] + [[$branch getMaster] getHeight]}]
    set origin [$driver getLocation]
    set status [$driver getPlacementStatus]
    set before [top_clock_farthest $clock_name $late]
    set all_before [top_clock_farthest $clock_name $pins]
    set limit [expr {max($window, abs([lindex $all_before 0]))}]
    set worst [top_clock_worst_setup]
    set best ""
    foreach candidate $candidates {
      set source [top_clock_driver $candidate]
      set from [expr {$source eq "" ? 1e9 : [top_clock_distance $source $x $y]}]
      if {$from > $reach} {
        puts [format "clock tree: %s not on %s, whose driver stands %.1f um from the place beside %s" \
          $driver_name [$candidate getName] $from $branch_name]
        continue
      }
      top_clock_shortcut_apply $driver $candidate $x $y
      estimate_parasitics -placement
      set after [top_clock_farthest $clock_name $late]
      set all [top_clock_farthest $clock_name $pins]
      set setup [top_clock_worst_setup]
      set shift [expr {abs([mean_clock_arrival $clock_name slow] - $mean)}]
      puts [format "clock tree: %s beside %s on %s: its %d late port registers %+.1f ps, all port registers %+.1f ps at %s, setup at slow %.1f ps" \
        $driver_name $branch_name [$candidate getName] [llength $late] [lindex $after 0] [lindex $all 0] \
        [lindex $all 1] $setup]
      if {$setup >= $worst - 10.0 && abs([lindex $after 0]) < abs([lindex $before 0]) - 1.0 &&
          abs([lindex $all 0]) <= $limit + $shift + 0.5 &&
          ($best eq "" || abs([lindex $after 0]) < abs([lindex $best 1]))} {
        set best [list $candidate [lindex $after 0]]
      }
      top_clock_shortcut_apply $driver $own {*}$origin
      $driver setPlacementStatus $status
      estimate_parasitics -placement
    }
    if {$best eq ""} {
      puts [format "clock tree: %s stays, no net brings its %d late port registers nearer than %+.1f ps" \
        $driver_name [llength $late] [lindex $before 0]]
      continue
    }
    lassign $best candidate offset
    top_clock_shortcut_apply $driver $candidate $x $y
    estimate_parasitics -placement
    incr moved
    puts [format "clock tree: %s moves beside %s and takes its input from %s, its %d late port registers %+.1f to %+.1f ps" \
      $driver_name $branch_name [$candidate getName] [llength $late] [lindex $before 0] $offset]
  }
  puts "clock tree: $moved drivers moved off detours"
}
