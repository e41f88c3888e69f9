# Collector ECO placement and routing

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Route every net globally, as a map of the routed layout's congestion
# The incremental route below then steers the changed nets around the other nets' global routes. Detailed
# routing still began with a few hundred violations against wires that stay (410 without this route, 481 with
# it and one more buffer), and the next stage routes the nets that they name again.
global_route -allow_congestion
global_route -start_incremental -allow_congestion

# Buffer the far loads of each planned net
set buffers {}
proc eco_buffer {name net_name x y loads} {
  global block dbu buffers
  set master [[ord::get_db] findMaster $::env(ECO_BUFFER)]
  set net [$block findNet $net_name]
  set inst [odb::dbInst_create $block $master $name]
  set other [odb::dbNet_create $block ${name}_net]
  set terms {}
  foreach load $loads {
    if {[regexp {^(.*)/([^/]+)$} $load -> inst_name pin]} {
      lappend terms [[$block findInst $inst_name] findITerm $pin]
    } else {
      lappend terms [$block findBTerm $load]
    }
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }

  # Repeat a net whose loads all go to the buffer
  # The driver moves to the new net, so that ports keep their own net.
  if {$count == [llength $terms]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $other
      }
    }
    [$inst findITerm A] connect $other
    [$inst findITerm Y] connect $net
  } else {
    foreach term $terms {
      $term disconnect
      $term connect $other
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $other
  }
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend buffers $inst
  puts "eco: $name ($::env(ECO_BUFFER)) at ([format %.1f $x], [format %.1f $y]) takes [llength $loads] loads of $net_name"
}
source $::env(ECO_PLAN)

# Legalize the new cells alone
# Every other cell is locked, so that no routed cell moves.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the changed nets globally
# The global router marks each net whose pins changed or moved. Those nets lose their wires, and they alone
# have guides for the detailed router.
set changed {}
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# Keep the guides of the changed nets alone
# The routed database keeps guides for every net, and the detailed router routes each net that has guides
# again over its wires (1.2 million violations).
set guided 0
foreach net [$block getNets] {
  if {[lsearch -exact $changed $net] < 0} {
    $net clearGuides
  } elseif {![llength [$net getGuides]]} {
    error "eco: [$net getName] has no guides"
  } else {
    incr guided
  }
}
puts "eco: [llength $buffers] buffers, $guided nets to route"

# Route the changed nets in detail
# Violations against nets that keep their wires stay open here (481 after the first pass and 81 from the
# fourth on), so four passes are enough before the next stage routes those nets again.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 4 -verbose 1
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: [$net getName] has no wires"
    incr open
  }
}
if {$open} {
  error "eco: $open nets without wires"
}

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/eco_routed.odb
