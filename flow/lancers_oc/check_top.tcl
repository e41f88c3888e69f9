# Top floorplan and scan check

# Run from the project's root with CHECK_ODB naming a placed or routed top. The targets are those of
# flow/lancers_oc/expect.tcl.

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

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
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

# Load the top and its targets
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL setup: set CHECK_ODB to an existing database"
  exit 1
}
source flow/lancers_oc/expect.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "checking $::env(CHECK_ODB) against flow/lancers_oc/expect.tcl"

# Macro masters and counts
set counted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr counted [[$inst getMaster] getName]
  }
}
set expected {}
foreach {master count orientations} $target(macros) {
  dict set expected $master $orientations
  set found [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
  verdict "macros $master" [expr {$found == $count}] "$found placed, $count expected"
  set wrong {}
  foreach inst [instances_of $master] {
    if {[$inst getOrient] ni $orientations || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  verdict "orientation $master" [expr {[llength $wrong] == 0 && $found > 0}] \
    "[llength $wrong] of $found not fixed in $orientations [lrange $wrong 0 2]"
}
foreach master [dict keys $counted] {
  if {![dict exists $expected $master]} {
    verdict "macros $master" 0 "[dict get $counted $master] placed, none expected"
  }
}

# Partitions: each instance's orientation and the die edges that it touches
set edge_tolerance [expr {round(0.5 * $units)}]
foreach {name orientation edges} $target(instances) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict "instance $name" 0 "not found"
    continue
  }
  set box [$inst getBBox]
  set touched {}
  if {[$box xMin] - [$die xMin] <= $edge_tolerance} { lappend touched left }
  if {[$die xMax] - [$box xMax] <= $edge_tolerance} { lappend touched right }
  if {[$box yMin] - [$die yMin] <= $edge_tolerance} { lappend touched bottom }
  if {[$die yMax] - [$box yMax] <= $edge_tolerance} { lappend touched top }
  set corner_ok [expr {[lsort $touched] eq [lsort $edges]}]
  verdict "instance $name" [expr {[$inst getOrient] eq $orientation && $corner_ok}] \
    [format "%s at %.3f %.3f touching {%s}, %s touching {%s} expected" [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] $touched $orientation $edges]
}

# Channels between facing partitions
# Two partitions face each other where their spans overlap along one axis. A gap under 50 um between them is
# a channel, and the band is wider.
set partitions [concat [instances_of rf_bank] [instances_of operand_collector]]
set channels {}
for {set i 0} {$i < [llength $partitions]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $partitions]} {incr j} {
    set a [[lindex $partitions $i] getBBox]
    set b [[lindex $partitions $j] getBBox]
    set gap ""
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      set gap [microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    } elseif {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set gap [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    }
    if {$gap ne "" && $gap < 50.0} {
      lappend channels [list "[[lindex $partitions $i] getName]-[[lindex $partitions $j] getName]" $gap]
    }
  }
}
set outside {}
foreach channel $channels {
  lassign $channel pair gap
  if {$gap < $target(channel_min) || $gap > $target(channel_max)} {
    lappend outside [format "%s %.2f um" $pair $gap]
  }
}
set widths [lmap channel $channels {format %.2f [lindex $channel 1]}]
verdict channels [expr {[llength $channels] > 0 && [llength $outside] == 0}] \
  "[llength $channels] channels of {$widths} um, within $target(channel_min) to $target(channel_max) um [lrange $outside 0 2]"

# Monitor position
set monitor [$block findInst $target(monitor)]
if {$monitor eq "NULL"} {
  verdict monitor 0 "$target(monitor) not found"
  puts "$checks checks, $failures failed"
  exit 1
}
set body [$monitor getBBox]
lassign $target(monitor_corner) share_x share_y
set want_x [expr {[microns [$die xMin]] + $share_x * [microns [$die dx]]}]
set want_y [expr {[microns [$die yMin]] + $share_y * [microns [$die dy]]}]
set off_x [expr {[microns [$body xMin]] - $want_x}]
set off_y [expr {[microns [$body yMin]] - $want_y}]
verdict "monitor position" [expr {abs($off_x) <= $target(monitor_corner_tolerance) && abs($off_y) <= $target(monitor_corner_tolerance) \
  && [$monitor getPlacementStatus] in {FIRM LOCKED}}] \
  [format "lower-left corner at %.3f %.3f um, %.3f %.3f um from %.0f%%/%.0f%% of the die, at most %.1f" \
  [microns [$body xMin]] [microns [$body yMin]] $off_x $off_y [expr {100 * $share_x}] [expr {100 * $share_y}] \
  $target(monitor_corner_tolerance)]

# Monitor halo: no other instance within it
set halo [expr {round($target(monitor_halo) * $units)}]
set halo_box [list [expr {[$body xMin] - $halo}] [expr {[$body yMin] - $halo}] [expr {[$body xMax] + $halo}] [expr {[$body yMax] + $halo}]]
lassign $halo_box halo_left halo_bottom halo_right halo_top
set intruders {}
foreach inst [$block getInsts] {
  if {$inst eq $monitor} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $halo_right && [$box xMax] > $halo_left && [$box yMin] < $halo_top && [$box yMax] > $halo_bottom} {
    lappend intruders [$inst getName]
  }
}
verdict "monitor halo" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances within $target(monitor_halo) um of the monitor [lrange $intruders 0 2]"

# Monitor keep-out: every point of the halo ring on M1 to M5 lies under an obstruction, except the corridor to
# the pins on the corridor's layers, which spans the pin column and no more than its margin beyond it
set pin_low 1e12
set pin_high -1e12
set pin_layers {}
foreach term [$monitor getITerms] {
  if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set pin_low [expr {min($pin_low, [$box yMin])}]
  set pin_high [expr {max($pin_high, [$box yMax])}]
  foreach mpin [[$term getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      dict set pin_layers [[$geometry getTechLayer] getName] 1
    }
  }
}
verdict "monitor pins" [expr {[dict keys $pin_layers] eq [list $target(monitor_pin_layer)]}] \
  "signal pins on [dict keys $pin_layers], $target(monitor_pin_layer) expected"
set corridor_low [expr {$pin_low - round($target(monitor_corridor_margin) * $units)}]
set corridor_high [expr {$pin_high + round($target(monitor_corridor_margin) * $units)}]
set step [expr {round(0.1 * $units)}]
foreach layer_name $target(monitor_keepout_layers) {
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set open 0
  set first ""
  for {set x [expr {$halo_left + $step / 2}]} {$x < $halo_right} {incr x $step} {
    for {set y [expr {$halo_bottom + $step / 2}]} {$y < $halo_top} {incr y $step} {
      if {$x > [$body xMin] && $x < [$body xMax] && $y > [$body yMin] && $y < [$body yMax]} {
        continue
      }
      if {$layer_name in $target(monitor_corridor_layers) && $x < [$body xMin] && $y > $corridor_low && $y < $corridor_high} {
        continue
      }
      set covered 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open
        if {$first eq ""} {
          set first [format "%.2f %.2f" [microns $x] [microns $y]]
        }
      }
    }
  }
  verdict "monitor keep-out $layer_name" [expr {$open == 0}] \
    "$open points of the halo on a 0.1 um grid without an obstruction [expr {$first eq {} ? {} : "first at $first"}]"
}

# Monitor keep-out: no signal wire on M1 to M5 over the macro or its halo, except the monitor's own nets
set keepout_levels {}
foreach layer_name $target(monitor_keepout_layers) {
  lappend keepout_levels [[$tech findLayer $layer_name] getRoutingLevel]
}
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set own 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $monitor} {
      set own 1
    }
  }
  if {$own} {
    continue
  }
  foreach segment [wire_segments [$net getWire]] {
    lassign $segment layer x_min y_min x_max y_max
    if {$layer eq "NULL" || [$layer getRoutingLevel] ni $keepout_levels} {
      continue
    }
    if {$x_min < $halo_right && $x_max > $halo_left && $y_min < $halo_top && $y_max > $halo_bottom} {
      lappend crossing [$net getName]
      break
    }
  }
}
verdict "monitor wires" [expr {[llength $crossing] == 0}] \
  "[llength $crossing] other nets with wires on $target(monitor_keepout_layers) over the monitor or its halo [lrange $crossing 0 2]"

# Supply pins on M9 only, for both supplies
set supply_layers {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
      dict set supplies [$bterm getSigType] 1
    }
  }
}
verdict "supply pins" [expr {[dict keys $supply_layers] eq [list $target(supply_layer)] && [dict size $supplies] == 2}] \
  "[lsort [dict keys $supplies]] pins on [dict keys $supply_layers], $target(supply_layer) expected"

# Name the clock port behind a clock pin, through buffers and clock gates
proc clock_port {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Follow a scan net through buffers to flops' scan inputs, macros' pins and ports
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock]} {
      lappend found [list macro "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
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

# Scan bits below the top's own reach the partitions' scan inputs
set first_bit $target(scan_first_bit)
set missing {}
for {set bit 0} {$bit < $first_bit} {incr bit} {
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  set reached 0
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach sink [scan_sinks [$bterm getNet]] {
      if {[lindex $sink 0] eq "macro" && [string match */scan_in* [lindex $sink 1]]} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    lappend missing $bit
  }
}
verdict "scan partitions" [expr {[llength $missing] == 0}] \
  "scan bits 0 to [expr {$first_bit - 1}] reach a partition's scan input, [llength $missing] do not [lrange $missing 0 4]"

# The top's chains on the bits from scan_first_bit on, the last for the hclk flops
set on_chain {}
set broken {}
set mixed {}
set longest 0
set last_bit [expr {$first_bit + $target(scan_chains) - 1}]
for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
  set expected_clock [expr {$bit == $target(scan_fabric_bit) ? "hclk" : "clk"}]
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set flops {}
    set ports {}
    foreach sink [scan_sinks $net] {
      lassign $sink kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } elseif {$kind eq "port" && [string match scan_out* $object]} {
        lappend ports $object
      }
    }
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0]
      if {[dict exists $on_chain [$flop getName]]} {
        break
      }
      dict set on_chain [$flop getName] $bit
      if {[clock_port [$flop findITerm CLK]] ne $expected_clock} {
        lappend mixed "[$flop getName] on bit $bit"
      }
      incr length
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    } else {
      break
    }
  }
  if {$end ne "scan_out\[$bit\]" || $length == 0} {
    lappend broken "bit $bit ends at '$end' after $length flops"
  }
  set longest [expr {max($longest, $length)}]
}
verdict "scan chains" [expr {[llength $broken] == 0}] \
  "bits $first_bit to $last_bit each run from scan_in to scan_out through the top's flops [lrange $broken 0 2]"
verdict "scan clocks" [expr {[llength $mixed] == 0}] \
  "bit $target(scan_fabric_bit) holds the hclk flops and the others the clk flops, [llength $mixed] misplaced [lrange $mixed 0 2]"
verdict "scan length" [expr {$longest > 0 && $longest <= $target(scan_limit)}] "longest chain $longest flops, at most $target(scan_limit)"
set off_chain {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
verdict "scan coverage" [expr {$scan_flops > 0 && [llength $off_chain] == 0}] \
  "$scan_flops scan flops, [llength $off_chain] off the chains [lrange $off_chain 0 2]"

puts "$checks checks, $failures failed"
exit [expr {$failures > 0 || $checks == 0 ? 1 : 0}]
