# Resize ECO on a routed level: place and route the plan of flow/common/eco_resize_plan.tcl
# Each planned cell takes its larger master, the resized cells alone are legalized (every other cell locked),
# and the nets on their pins lose their wires and are routed again, globally and in detail.
# The result is the fill stage (6_1_fill.odb) of the ECO's flow variant, which the flow's final report and GDS
# steps finish.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Route every net globally, as a map of the routed layout's congestion, so that the incremental route below
# steers the changed nets around the others
global_route -allow_congestion
global_route -start_incremental -allow_congestion

# Resize the planned cells
set resized {}
proc eco_resize {name old new} {
  global block resized
  # Look the name up as timing reports give it, then with its bus brackets escaped as the database keeps them
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco: $name is [[$inst getMaster] getName], the plan expects $old"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  lappend resized $inst
  puts "eco: $name $old -> $new"
}
source $::env(ECO_PLAN)
if {![llength $resized]} {
  puts "eco: the plan is empty"
}

# Legalize the resized cells alone
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets on a list of instances' signal pins
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Route the changed nets again in detail, with every other net's guides and wires in place
# Routed alone against wires that it could not move, the changed nets kept 57 violations after three rounds
# (run rf_bank-15). The whole layout's detailed route, which may move the neighbours' wires and runs to its own
# end, starts from the incremental global route's guides for the changed nets.
set nets [signal_nets $resized]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
source [file dirname [info script]]/eco_detail_route.tcl
puts "eco: [llength $resized] cells resized, [llength $nets] nets routed again"
