# Floorplan and scan check of a placed level

# Run from the project's root:
#   openroad -no_init -no_splash -exit scripts/check_floorplan.tcl   (CHECK_LEVEL and CHECK_ODB in the environment)
# It reads the level's targets from scripts/floorplan_targets/LEVEL.tcl and its flow settings from flow/LEVEL/*.mk.

set failures 0
set checks 0

proc verdict {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures checks
  puts "$checks checks, $failures failed"
  exit [expr {$failures > 0 || $checks == 0 ? 1 : 0}]
}

# Read one setting from the level's make files
proc flow_setting {level name} {
  foreach file [concat [glob -nocomplain flow/$level/*.mk] [glob -nocomplain flow/common/*.mk]] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $line -> value]} {
        close $channel
        return $value
      }
    }
    close $channel
  }
  return ""
}

# Load the level and its targets
if {![info exists ::env(CHECK_LEVEL)] || ![info exists ::env(CHECK_ODB)]} {
  puts "FAIL setup: set CHECK_LEVEL and CHECK_ODB"
  exit 1
}
set level $::env(CHECK_LEVEL)
set targets_file scripts/floorplan_targets/$level.tcl
if {![file exists $targets_file] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL setup: $targets_file or $::env(CHECK_ODB) is missing"
  exit 1
}
source $targets_file
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $::env(CHECK_ODB) against $targets_file"

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Utilization with macros counted
set area 0.0
set placed_all 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    set placed_all 0
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict placement $placed_all "every instance is placed"
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict core [expr {[llength $outside] == 0}] "[llength $outside] instances outside the core [lrange $outside 0 2]"
verdict utilization [expr {abs($utilization - $target(utilization)) <= $target(tolerance)}] \
  [format "%.2f%% of a %.2f x %.2f um core, target %.1f%% within %.1f points" $utilization \
  [microns [$core dx]] [microns [$core dy]] $target(utilization) $target(tolerance)]

# Macros: count, orientation, edge and row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counted {}
foreach inst $macros {
  dict incr counted [[$inst getMaster] getName]
}
set expected_macros {}
foreach {master count orientation} $target(macros) {
  dict set expected_macros $master $count
  set found [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
  verdict "macros $master" [expr {$found == $count}] "$found placed, $count expected"
}
foreach master [dict keys $counted] {
  if {![dict exists $expected_macros $master]} {
    verdict "macros $master" 0 "[dict get $counted $master] placed, none expected"
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [lindex $target(macros) [expr {[lsearch -exact $target(macros) [[$inst getMaster] getName]] + 2}]]
  verdict "orientation $name" [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], $orientation expected"
  set gap [microns [expr {[$core yMax] - [$box yMax]}]]
  verdict "edge $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && $gap >= 0 && $gap <= $target(macro_edge_gap)}] \
    [format "%.3f um below the core's north edge, %s" $gap [$inst getPlacementStatus]]
}

# Keep-outs: the pin channel west of each macro and its halo hold no cell and no other macro
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($target(pin_channel) * $units)}]
  set y0 [expr {[$box yMin] - round($target(halo) * $units)}]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set intruders {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      lappend intruders [$other getName]
    }
  }
  verdict "keep-out [$inst getName]" [expr {[llength $intruders] == 0}] \
    [format "%.1f um channel and %.1f um halo, %d instances inside %s" $target(pin_channel) $target(halo) [llength $intruders] [lrange $intruders 0 2]]
}

# Pins: each signal port on its edge and layer
proc pin_edge {box die tolerance} {
  if {[$box yMin] <= [$die yMin] + $tolerance} { return bottom }
  if {[$box yMax] >= [$die yMax] - $tolerance} { return top }
  if {[$box xMin] <= [$die xMin] + $tolerance} { return left }
  if {[$box xMax] >= [$die xMax] - $tolerance} { return right }
  return inside
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> bus bit
  set rule {}
  foreach entry $target(pins) {
    lassign $entry pattern first last edge layers
    if {![string match $pattern $bus]} {
      continue
    }
    if {$first ne "*" && ($bit eq "" || $bit < $first || $bit > $last)} {
      continue
    }
    set rule [list $edge $layers]
    break
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || $rule eq ""} {
    lappend misplaced "$name (no pin or no rule)"
    continue
  }
  set bpin [lindex $bpins 0]
  set box [lindex [$bpin getBoxes] 0]
  set edge [pin_edge $box $die 2]
  set layer [[$box getTechLayer] getName]
  if {$edge ne [lindex $rule 0] || $layer ni [lindex $rule 1]} {
    lappend misplaced "$name on $edge $layer"
  }
}
verdict pins [expr {[llength $misplaced] == 0 && $ports > 0}] \
  "$ports signal ports, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# Centred pins: the span of an edge's pins has its middle at the edge's middle
if {[llength $target(centred)] == 2} {
  lassign $target(centred) centred_edge tolerance
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      if {[$bterm getSigType] in {POWER GROUND} || [pin_edge $box $die 2] ne $centred_edge} {
        continue
      }
      set along [expr {$centred_edge in {bottom top} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set low [expr {$low eq "" ? $along : min($low, $along)}]
      set high [expr {$high eq "" ? $along : max($high, $along)}]
    }
  }
  set middle [expr {$centred_edge in {bottom top} ? ([$die xMin] + [$die xMax]) / 2.0 : ([$die yMin] + [$die yMax]) / 2.0}]
  set offset [expr {$low eq "" ? 1e9 : [microns [expr {($low + $high) / 2.0 - $middle}]]}]
  verdict "centred pins" [expr {abs($offset) <= $tolerance}] \
    [format "pins on the %s edge span %.1f um, their middle %.2f um from the edge's, at most %.1f" $centred_edge \
    [expr {$low eq "" ? 0 : [microns [expr {$high - $low}]]}] $offset $tolerance]
}

# Give the layer and box of every wire segment of a net, vias left out
# A routed net's wire is read path by path, as dbWire getShapes stops on routed databases.
proc wire_segments {wire} {
  set segments {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      lappend segments [list [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

# Routing layers in the flow settings and on the pins
set max_layer [flow_setting $level MAX_ROUTING_LAYER]
verdict "routing layers" [expr {$max_layer eq $target(max_layer)}] "MAX_ROUTING_LAYER $max_layer, $target(max_layer) expected"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $target(max_layer)] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      set layer [lindex $segment 0]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
verdict "signal wires" [expr {[llength $high] == 0}] "[llength $high] nets with wires above $target(max_layer)"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
verdict "supply pins" [expr {[dict keys $supply_layers] eq [list $target(supply_layer)]}] \
  "on [dict keys $supply_layers], $target(supply_layer) expected"

# Scan chains: trace each chain from its input port through buffers to its output port
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

set excluded [flow_setting $level SCAN_EXCLUDE]
set limit [flow_setting $level SCAN_CHAIN_LIMIT]
verdict "scan limit setting" [expr {$limit ne "" && $limit <= $target(scan_limit)}] "SCAN_CHAIN_LIMIT $limit, at most $target(scan_limit)"
set on_chain {}
set longest 0
set chains 0
set broken {}
while {[set bterm [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set length 0
  set end ""
  set visited {}
  while {$net ne "NULL"} {
    set flops {}
    set ports {}
    foreach sink [scan_sinks $net] {
      lassign $sink kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } elseif {[string match scan_out* $object]} {
        lappend ports $object
      }
    }
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0]
      if {[dict exists $visited [$flop getName]]} {
        break
      }
      dict set visited [$flop getName] 1
      dict set on_chain [$flop getName] $chains
      incr length
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    } else {
      break
    }
  }
  if {$end ne "scan_out\[$chains\]"} {
    lappend broken "chain $chains ends at '$end' after $length flops"
  }
  set longest [expr {max($longest, $length)}]
  incr chains
}
set scan_flops 0
set plain_flops {}
set off_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    set allowed 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend plain_flops [$inst getName]
    }
  }
}
verdict "scan chains" [expr {$chains == $target(scan_chains) && [llength $broken] == 0}] \
  "$chains chains, $target(scan_chains) expected [lrange $broken 0 2]"
verdict "scan length" [expr {$longest <= $target(scan_limit) && $longest > 0}] "longest chain $longest flops, at most $target(scan_limit)"
verdict "scan coverage" [expr {[llength $off_chain] == 0 && [llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $off_chain] off the chains [lrange $off_chain 0 2], [llength $plain_flops] flops without scan [lrange $plain_flops 0 2]"

finish
