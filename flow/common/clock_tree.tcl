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

# Hang each macro's clock pin on the registers' tree through a buffer beside it
# The buffer's input joins the free net of the tree whose arrival, plus the branch's own delay, comes nearest
# to the registers' mean arrival at the slow corner. The branch delay is measured and the choice made again.
proc clock_tree_attach_macros {clock_net_name buffer_name} {
  if {[llength $::clock_tree_macro_pins] == 0} {
    return
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [$db findMaster $buffer_name]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [mean_clock_arrival $clock_net_name slow]

  # Arrivals at the free nets' drivers
  set candidates {}
  foreach net [clock_tree_free_nets $clock_net_name] {
    set driver [clock_tree_net_pins [$net getName] output]
    lappend candidates [list $net [clock_tree_arrival $driver slow]]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 941 "clock tree: no buffered net on $clock_net_name to hang the macros on"
  }

  # Place one buffer a macro below its clock pin, at the top of the logic
  set buffers {}
  set ::clock_tree_macro_nets {}
  set index 0
  foreach entry $::clock_tree_macro_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm $pin_name] getBBox]
    set macro_box [$inst getBBox]
    set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clock_macro_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm $pin_name] connect $net
    $buffer setLocation [expr {[$box xMin] - 2 * $units}] [expr {[$macro_box yMin] - 3 * $units}]
    $buffer setPlacementStatus PLACED
    lappend ::clock_tree_macro_nets [$net getName]
    lappend buffers [list $buffer [$net getName] [lindex $candidates 0 1]]
    incr index
  }

  # Choose each branch's driver, measuring the branch delay after each choice
  set delay 25.0
  for {set round 0} {$round < 3} {incr round} {
    set chosen {}
    foreach entry $buffers {
      lassign $entry buffer branch driver_arrival
      if {$round > 0} {
        set delay [expr {[clock_tree_arrival [clock_tree_net_pins $branch input] slow] - $driver_arrival}]
      }
      set best ""
      foreach candidate $candidates {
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
      lappend chosen [list $buffer $branch $arrival]
    }
    set buffers $chosen
    detailed_placement
    estimate_parasitics -placement
  }

  foreach entry $buffers {
    lassign $entry buffer branch driver_arrival
    set pin [clock_tree_net_pins $branch input]
    puts [format "clock tree: %s on %s, arrival %.1f ps at slow against the registers' mean %.1f ps" \
      [get_full_name $pin] [[[$buffer findITerm A] getNet] getName] [clock_tree_arrival $pin slow] $target]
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
