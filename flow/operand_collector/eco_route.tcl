# Collector ECO placement and routing

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count the nets that keep their guides from the flow's global route
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco: $guided nets have guides"

# Start the incremental global route
# In a fresh session it routes only the nets whose pins change below, and every other net keeps its guides and
# wires.
global_route -start_incremental -allow_congestion

# Apply the plan
set changed {}
proc eco_resize {name old new} {
  global block changed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco: $name is [[$inst getMaster] getName], the plan expects $old"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  lappend changed $inst
}

# A buffer whose input joins a net and whose output takes some loads from the nets they sit on
# A net whose loads all go to the buffer keeps them, and its driver moves to the buffer's input net, so that
# a port keeps its own net.
set touched {}
proc eco_buffer {name master net_name x y loads} {
  global block dbu changed touched
  set net [$block findNet $net_name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set other [odb::dbNet_create $block ${name}_net]
  $other setSigType [$net getSigType]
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
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  if {[llength $terms] == $count && [lindex $terms 0] ne "" && [[[lindex $terms 0] getNet] getName] eq $net_name} {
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
      set old [$term getNet]
      if {[lsearch -exact $touched $old] < 0} {
        lappend touched $old
      }
      $term disconnect
      $term connect $other
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $other
  }
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($y * $dbu) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend changed $inst
}
source $::env(ECO_PLAN)
puts "eco: [llength [lsort -unique $changed]] cells placed or resized"

# Remove the buffers left without a load
# A new buffer may take every load of a buffer behind it, feeding them from that buffer's input net. The
# bypassed buffer and its empty net go, and its input net is routed again.
set removed 1
while {$removed} {
  set removed 0
  foreach net $touched {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
        [lsearch -exact $changed $driver] >= 0} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    puts "eco: [$driver getName] lost every load and goes with [$net getName]"
    set touched [lsearch -all -inline -not -exact $touched $net]
    if {[lsearch -exact $touched $input] < 0} {
      lappend touched $input
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set removed 1
    break
  }
}

# Legalize the new and resized cells alone
# Every other cell is locked, so that no routed cell moves.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net whose pins changed or moved
# A clock net that lost sinks to the new leaf buffer still reaches their pins with its old wires, so it goes
# too.
set nets $touched
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $nets] nets lose their wires"
global_route -end_incremental -allow_congestion
foreach net $nets {
  if {![llength [$net getGuides]]} {
    error "eco: [$net getName] has no guides"
  }
}
set guided 0
set wired 0
foreach net [$block getNets] {
  incr guided [expr {[llength [$net getGuides]] > 0}]
  incr wired [expr {[$net getWire] ne "NULL"}]
}
puts "eco: $guided nets have guides and $wired have wires before detailed routing"

# Route in detail, check, fill and write the round
source [file dirname [file dirname [info script]]]/common/eco_detail_route.tcl
