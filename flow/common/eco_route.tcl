# ECO placement and routing

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# Take the route stage's layer settings where a level has them
if {[info exists ::env(ECO_GROUTE_TCL)]} {
  source $::env(ECO_GROUTE_TCL)
} else {
  source $::env(FASTROUTE_TCL)
}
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

# Keep the guides that every net has before the plan, where ECO_KEEP_GUIDES is set
# A net that the plan splits, joins or resizes is routed again by the incremental global route, which gives a
# net across a crowded channel whatever capacity is left there: a net of 130 um took 417 um of wire after the
# second round (run lancers_oc-17). With ECO_KEEP_GUIDES, such a net takes instead the guides that its own net
# and the nets it was made from had before the plan, wherever those reach each of its pins (eco_keep_guides
# below). ::eco_origin names, for each net, the nets that it was made from.
set eco_origin [dict create]
set eco_old_guides [dict create]
if {[info exists ::env(ECO_KEEP_GUIDES)] && $::env(ECO_KEEP_GUIDES)} {
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set eco_old_guides [$net getName] $guides
    }
  }
  puts "eco: guides of [dict size $eco_old_guides] nets kept aside"
}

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
  dict lappend ::eco_origin ${name}_net $net_name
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
# A buffer whose input joins a net and whose output takes some loads, as the plan made it
# Unlike eco_buffer, the driver keeps its net however many loads move, so that later commands of the plan
# find every net under the name that the plan gave it.
proc eco_insert {name master net_name x y loads} {
  global block dbu changed touched
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set other [odb::dbNet_create $block ${name}_net]
  $other setSigType [$net getSigType]
  dict lappend ::eco_origin ${name}_net $net_name
  foreach load $loads {
    if {![regexp {^(.*)/([^/]+)$} $load -> inst_name pin]} {
      error "eco: $name takes the port $load"
    }
    set term [[$block findInst $inst_name] findITerm $pin]
    set old [$term getNet]
    if {$old ne $net} {
      error "eco: $load is on [$old getName], the plan expects $net_name"
    }
    $term disconnect
    $term connect $other
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $other
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($y * $dbu) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend changed $inst
}

# A buffer or delay cell taken out, its loads on its input net
proc eco_remove {inst_name master} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: no instance $inst_name of $master"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  if {[lsearch -exact $touched $input] < 0} {
    lappend touched $input
  }
  # A net that an earlier removal in a chain touched goes with this cell
  set touched [lsearch -all -inline -not -exact $touched $output]
  dict lappend ::eco_origin [$input getName] [$output getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# An input pin moved onto another net, such as a load taken off a delay cell that only one of its loads needs
proc eco_reconnect {load net_name} {
  global block touched
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![regexp {^(.*)/([^/]+)$} $load -> inst_name pin]} {
    error "eco: cannot move $load onto $net_name"
  }
  set term [[$block findInst $inst_name] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  $term connect $net
  foreach other [list $old $net] {
    if {[lsearch -exact $touched $other] < 0} {
      lappend touched $other
    }
  }
  dict lappend ::eco_origin $net_name [$old getName]
}

# A cell moved
proc eco_move {name x y} {
  global block dbu changed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($y * $dbu) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend changed $inst
}
source [file dirname [info script]]/eco_guides.tcl
source $::env(ECO_PLAN)
puts "eco: [llength [lsort -unique $changed]] cells placed or resized"

# Run the level's own edits of the layout
if {[info exists ::env(ECO_PRE_ROUTE_TCL)]} {
  source $::env(ECO_PRE_ROUTE_TCL)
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
# Give each touched net the guides that it and the nets it was made from had, where they reach all its pins
proc eco_origins {name} {
  set names [list $name]
  if {[dict exists $::eco_origin $name]} {
    foreach origin [dict get $::eco_origin $name] {
      lappend names {*}[eco_origins $origin]
    }
  }
  return [lsort -unique $names]
}
proc eco_keep_guides {nets} {
  set margin 300
  set kept 0
  foreach net $nets {
    set guides {}
    foreach name [eco_origins [$net getName]] {
      if {[dict exists $::eco_old_guides $name]} {
        lappend guides {*}[dict get $::eco_old_guides $name]
      }
    }
    if {![llength $guides]} {
      continue
    }
    set reached 1
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set found 0
      foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        if {$x0 <= [$pin xMax] + $margin && $x1 >= [$pin xMin] - $margin &&
            $y0 <= [$pin yMax] + $margin && $y1 >= [$pin yMin] - $margin} {
          set found 1
          break
        }
      }
      if {!$found} {
        set reached 0
        break
      }
    }
    if {!$reached} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide [lsort -unique $guides] {
      lassign $guide layer via x0 y0 x1 y1 term
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      set new [odb::dbGuide_create $net $layer $via $rect 0]
      if {$term} {
        $new setIsConnectedToTerm 1
      }
    }
    incr kept
  }
  puts "eco: $kept of [llength $nets] nets keep the guides that they had before the plan"
}
if {[dict size $eco_old_guides]} {
  eco_keep_guides $nets
}
if {[llength $eco_guided]} {
  eco_apply_guides
}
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
# A trial of the plan and the guides stops here
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  exit
}

# Route in detail, check, fill and write the round
source [file dirname [info script]]/eco_detail_route.tcl
