# Collector dispatch controls: hold their flops beside their pins during global placement
# dsp_valid, dsp_half and dsp_id leave from eight ungated flops that load every cycle from the units' queue heads.
# Global placement drew them towards the heads, up to 155 um west of their pins at the south end of the east
# edge, and the tree builder hung all eight on one leaf that spanned the die: after the global route's repair
# dsp_half missed its 150 ps by 62.3 ps, launched 70 ps after the reference register (run operand_collector-15).
# Each flop is fixed on the first free site of the row beside its pin before global placement, and freed again
# after it (place_strip_end.tcl), so that its leaf and its wire to the pin stay short. Their inputs come from the
# heads with a cycle of their own.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::collector_control_flops {}

# The row that holds a height, and the free stretch of it nearest the core's east end
# The flow sources this hook inside a procedure, so the held flops are kept in a global list.
proc controls_row {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

proc controls_free {row width} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMax] - $width - 4 * $site}]
  while {$x > [$box xMin]} {
    set clear 1
    foreach inst [$block getInsts] {
      if {![$inst isFixed] && [lsearch -exact $::collector_control_flops $inst] < 0} {
        continue
      }
      set other [$inst getBBox]
      if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] && [$other xMax] > $x && [$other xMin] < $x + $width} {
        set clear 0
        set x [expr {[$box xMin] + (([$other xMin] - $width - [$box xMin]) / $site) * $site}]
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  return -1
}

set ports {dsp_valid dsp_half}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend ports "dsp_id\[$bit\]"
}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 961 "place controls: no port $port"
  }
  # The flop that drives the port, through its net or one inverter or buffer
  set driver NULL
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $driver eq "NULL"} {incr depth} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      break
    }
    if {[[$source getMaster] isSequential]} {
      set driver $source
    } else {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 962 "place controls: no flop drives $port"
  }
  set pin [$bterm getBBox]
  set y [expr {max([$core yMin], min([$core yMax] - 1, ([$pin yMin] + [$pin yMax]) / 2))}]
  set row [controls_row $y]
  set master [$driver getMaster]
  set x -1
  # The pin's own row first, then the rows above it
  while {$row ne "NULL"} {
    set x [controls_free $row [$master getWidth]]
    if {$x >= 0} {
      break
    }
    set row [controls_row [expr {[[$row getBBox] yMax] + 1}]]
  }
  if {$x < 0} {
    utl::error FLW 963 "place controls: no free site for the flop of $port"
  }
  $driver setOrient [$row getOrient]
  $driver setLocation $x [[$row getBBox] yMin]
  $driver setPlacementStatus FIRM
  lappend ::collector_control_flops $driver
  puts [format "place controls: %s at (%.2f, %.2f) for %s" [$driver getName] [expr {double($x) / $units}] \
    [expr {double([[$row getBBox] yMin]) / $units}] $port]
}
