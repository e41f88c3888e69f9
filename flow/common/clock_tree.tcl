# Clock tree pieces shared by the partitions

# Take the macros' clock pins off the clock before the tree is built
# The tree builder gives macros a tree of their own and balances it against the registers' tree only coarsely,
# so the SRAMs come out clocked well before the registers. Their pins join the registers' tree afterwards.
proc clock_tree_detach_macros {clock_net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $clock_net_name]
  set ::clock_tree_macro_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend ::clock_tree_macro_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  puts "clock tree: [llength $::clock_tree_macro_pins] macro clock pins taken off $clock_net_name"
}

# Give the clock arrival at a pin at one corner, in ps, midway between early and late
proc clock_tree_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set clock [lindex [dict keys $arrivals] 0]
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

# Find a net's driver or its loads among the timer's pins
# The nets are the tree's and the macro branches', whose names need no escaping.
proc clock_tree_net_pins {net_name direction} {
  return [get_pins -of_objects [get_nets $net_name] -filter "direction == $direction"]
}

# List the nets of the tree that no clock gate stands above
proc clock_tree_free_nets {clock_net_name} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $clock_net_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# Give the mean arrival at the macro pins of some branch nets at the slow corner, in ps
proc clock_tree_mean_arrival {branch_nets} {
  set sum 0.0
  foreach branch $branch_nets {
    set sum [expr {$sum + [clock_tree_arrival [clock_tree_net_pins $branch input] slow]}]
  }
  return [expr {$sum / [llength $branch_nets]}]
}

# Hang the macros' clock pins on the registers' tree through trunks
# Each macro gets a buffer below its clock pin. The macros are taken in groups along the row, and each group's
# buffers hang on one trunk buffer. The trunk stands beside the driver of the tree net that it joins, so that
# its long wire to the group loads the trunk and not the tree. That net drives only buffers and no clock gate.
# The candidates are ranked by their arrival at the slow corner, plus the trunk's and the branch's delay and
# twice the wire's Elmore delay on the clock layer, against the registers' mean arrival. The best few are
# tried, and the one whose mean arrival at the group's pins comes nearest the registers' mean is kept.
proc clock_tree_attach_macros {clock_net_name buffer_name trunk_name {groups 3} {trials 5}} {
  if {[llength $::clock_tree_macro_pins] == 0} {
    return
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Clock wire per um at the slow corner, in ohms and fF, and the trunk's input in fF
  set scene [sta::find_scene slow]
  set resistance [expr {[est::wire_clk_resistance $scene] * 1e-6}]
  set capacitance [expr {[est::wire_clk_capacitance $scene] * 1e9}]
  set load [get_property [lindex [get_lib_pins */$trunk_name/A] 0] capacitance]

  # Free nets that drive only buffers, with their drivers' places
  set candidates {}
  foreach net [clock_tree_free_nets $clock_net_name] {
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set location [[$iterm getInst] getLocation]
      } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffers_only 0
      }
    }
    if {$buffers_only} {
      lappend candidates [list $net [clock_tree_net_pins [$net getName] output] {*}$location]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 941 "clock tree: no buffered net on $clock_net_name to hang the macros on"
  }

  # Place one buffer a macro below its clock pin, at the top of the logic
  set branches {}
  set ::clock_tree_macro_nets {}
  set index 0
  foreach entry $::clock_tree_macro_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm $pin_name] getBBox]
    set macro_box [$inst getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_name] "clock_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clock_macro_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm $pin_name] connect $net
    $buffer setLocation [expr {[$box xMin] - 2 * $units}] [expr {[$macro_box yMin] - 3 * $units}]
    $buffer setPlacementStatus PLACED
    lappend ::clock_tree_macro_nets [$net getName]
    lappend branches [list $buffer $net [$buffer getLocation]]
    incr index
  }

  # Gather the branches into groups along the row, each on a trunk
  set branches [lsort -integer -index {2 0} $branches]
  set size [expr {int(ceil([llength $branches] / double($groups)))}]
  set trunks {}
  for {set group 0} {$group * $size < [llength $branches]} {incr group} {
    set members [lrange $branches [expr {$group * $size}] [expr {$group * $size + $size - 1}]]
    set trunk [odb::dbInst_create $block [$db findMaster $trunk_name] "clock_macro_trunk_$group"]
    set net [odb::dbNet_create $block "clock_macro_trunk_net_$group"]
    $net setSigType CLOCK
    [$trunk findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      [[lindex $member 0] findITerm A] connect $net
      incr sum_x [lindex $member 2 0]
      incr sum_y [lindex $member 2 1]
    }
    $trunk setPlacementStatus PLACED
    lappend trunks [list $trunk [lmap member $members {[lindex $member 1] getName}] \
      [expr {$sum_x / [llength $members] / double($units)}] [expr {$sum_y / [llength $members] / double($units)}]]
  }

  # Choose each trunk's net, twice, so that the second choice sees the loads of the first
  for {set round 0} {$round < 2} {incr round} {
    set target [mean_clock_arrival $clock_net_name slow]
    foreach entry $trunks {
      lassign $entry trunk branch_nets x y
      set input [$trunk findITerm A]
      set delay 50.0
      if {[$input getNet] ne "NULL"} {
        set delay [expr {[clock_tree_mean_arrival $branch_nets] - [clock_tree_arrival [get_pins [$trunk getName]/A] slow]}]
      }

      # Rank the candidates by the estimate
      set ranked {}
      foreach candidate $candidates {
        lassign $candidate net driver driver_x driver_y
        set distance [expr {(abs($driver_x - $x * $units) + abs($driver_y - $y * $units)) / double($units)}]
        set wire [expr {2e-3 * $resistance * $distance * ($capacitance * $distance / 2 + $load)}]
        lappend ranked [list $candidate [expr {abs([clock_tree_arrival $driver slow] + $wire + $delay - $target)}]]
      }

      # Try the best of them, the trunk beside the net's driver
      set best ""
      foreach trial [lrange [lsort -real -index 1 $ranked] 0 [expr {$trials - 1}]] {
        lassign [lindex $trial 0] net driver driver_x driver_y
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $net
        $trunk setLocation $driver_x $driver_y
        estimate_parasitics -placement
        set error [expr {abs([clock_tree_mean_arrival $branch_nets] - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best [lindex $trial 0]
          set best_error $error
        }
      }
      lassign $best net driver driver_x driver_y
      $input disconnect
      $input connect $net
      $trunk setLocation $driver_x $driver_y
      estimate_parasitics -placement
    }
  }
  detailed_placement
  estimate_parasitics -placement

  foreach entry $trunks {
    lassign $entry trunk branch_nets
    foreach branch $branch_nets {
      set pin [clock_tree_net_pins $branch input]
      puts [format "clock tree: %s on %s, arrival %.1f ps at slow against the registers' mean %.1f ps" \
        [get_full_name $pin] [[[$trunk findITerm A] getNet] getName] [clock_tree_arrival $pin slow] $target]
    }
  }
}

# Report the registers' clock arrivals and the macros' at each corner
proc clock_tree_report {clock_name file_name} {
  if {![info exists ::clock_tree_macro_nets]} {
    set ::clock_tree_macro_nets {}
  }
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
    set line [format "clock %s at %s: %d register pins, insertion delay %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
      $clock_name $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    puts $line
    puts $channel $line
    foreach branch $::clock_tree_macro_nets {
      set pin [clock_tree_net_pins $branch input]
      set line [format "  macro %s at %s: %.1f ps" [get_full_name $pin] $corner [clock_tree_arrival $pin $corner]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
  report_clock_skew -setup
  report_clock_skew -hold
}
