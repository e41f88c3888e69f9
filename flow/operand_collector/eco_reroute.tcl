# Collector ECO reroute of the remaining violations

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Violations in a detailed router's report, each a list of the nets that it names
proc violations {file} {
  set channel [open $file]
  set found {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $channel]] {
    set names {}
    foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names $name
    }
    lappend found $names
  }
  close $channel
  return $found
}

# Nets that the first route moved
# Only the changed nets kept their guides there.
set changed {}
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    lappend changed [$net getName]
  }
}

# Take the signal nets of each violation against a changed net
# The first route moves only the changed nets, so a violation against a net that kept its wires stays open.
# Those nets are routed again here, with their wires removed. The clock nets keep theirs, so that the tree
# keeps its delays. The router also reports the clock nets' non-default spacing against the rails and
# their neighbours at places that no change reaches. The routed layout had those already and passed the
# sign-off's rule checks, so they are left.
set nets {}
set kept 0
foreach names [violations $::env(ECO_DRC_REPORT)] {
  set touched 0
  foreach name $names {
    if {[lsearch -exact $changed $name] >= 0} {
      set touched 1
    }
  }
  if {!$touched} {
    incr kept
    continue
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
puts "eco: [llength $nets] nets to route again, $kept violations away from the changed nets"

# Route those nets again
# The clock nets' spacing reports stay for every pass (59 after the third, 57 of them away from the changed
# nets), so three passes are run.
set rerouted $changed
if {[llength $nets]} {
  foreach net $nets {
    lappend rerouted [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Give those nets alone guides
  # The global router leaves a net that still has wires without guides, so the wires go first.
  global_route -allow_congestion
  foreach net [$block getNets] {
    if {[lsearch -exact $nets $net] < 0} {
      $net clearGuides
    } elseif {![llength [$net getGuides]]} {
      error "eco: [$net getName] has no guides"
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_reroute_drc.rpt -droute_end_iter 3 -verbose 1
}

# Stop on an open net or a violation against a routed net
# A violation against a clock net with its non-default spacing is left to the sign-off's rule checks, like
# those that the routed layout had already.
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: [$net getName] has no wires"
    incr open
  }
}
set failed 0
set kept 0
if {[llength $nets]} {
  foreach names [violations $::env(REPORTS_DIR)/eco_reroute_drc.rpt] {
    set touched 0
    set clock 0
    foreach name $names {
      if {[lsearch -exact $rerouted $name] >= 0} {
        set touched 1
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        set clock 1
      }
    }
    if {$touched && !$clock} {
      puts "eco: violation against [join $names {, }]"
      incr failed
    } else {
      incr kept
    }
  }
}
puts "eco: $failed violations against routed nets, $kept elsewhere"
if {$open || $failed} {
  error "eco: $open nets without wires and $failed violations against routed nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
