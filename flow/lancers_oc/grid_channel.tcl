# Grid straps in the channels beside the collector

# Halve the M7 strap pitch in the channels between the banks and the collector
# The collector's dispatch outputs leave its south and north edges, and their output buffers fill the channels
# between the banks and the collector, about 100 to a 10 um column in the south one. Their rails between M7
# pairs 10.8 um apart took the top's worst drop: 13.4 mV on VDD (1.91%) and 12.9 mV on VSS, 9.1 mV of it on the
# 18 nm M1 and M2 rails and their V1 cuts, 4.2 mV in the single-cut stacks from M2 to M7 (run lancers_oc-15,
# traced by scripts/ir_trace.py). Each M7 strap of the top's grid that lies in a channel over the collector's
# east half, where the output buffers stand (about 100 to a 10 um column from 260 to 340 um), is copied with
# every via of its stack from the rails to M8 5.4 um to the east, halfway to the next pair, so that no cell there
# lies more than 2.7 um from a strap. Each copy takes M3 to M6 tracks in a channel that the dispatch wires
# cross, so the west half, which stayed under 1.5% without them (1.58% at worst in the east half), keeps its
# pitch. The copies stay inside the collector's span and the channels.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set step [expr {round(5.4 * $dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]

# Find the channels: from the south banks' north edge to the collector, and from the collector to the north
# banks' south edge
set collector [[$block findInst u_collector] getBBox]
set floor 0
set ceiling 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rf_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$collector yMin]} {
    set floor [expr {max($floor, [$box yMax])}]
  } elseif {[$box yMin] >= [$collector yMax]} {
    set ceiling [expr {$ceiling ? min($ceiling, [$box yMin]) : [$box yMin]}]
  }
}
if {!$floor || !$ceiling} {
  utl::error FLW 921 "grid channel: no bank below or above the collector"
}

# Copy each strap in a channel over the collector's east half with the shapes over it
set east [expr {([$collector xMin] + [$collector xMax]) / 2}]
set copied 0
set shapes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set straps {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7 || [$shape xMin] < $east ||
          [$shape xMax] + $step > [$collector xMax]} {
        continue
      }
      if {([$shape yMin] >= $floor && [$shape yMax] <= [$collector yMin]) ||
          ([$shape yMin] >= [$collector yMax] && [$shape yMax] <= $ceiling)} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      foreach shape [$swire getWires] {
        if {[$shape xMin] < $x0 || [$shape xMax] > $x1 || [$shape yMin] < $y0 || [$shape yMax] > $y1} {
          continue
        }
        set type [$shape getWireShapeType]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          if {[set via [$shape getBlockVia]] ne "NULL"} {
            odb::dbSBox_create $swire $via [expr {$x + $step}] $y $type
          } else {
            odb::dbSBox_create $swire [$shape getTechVia] [expr {$x + $step}] $y $type
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $step}] [$shape yMin] \
            [expr {[$shape xMax] + $step}] [$shape yMax] $type
        }
        incr shapes
      }
      incr copied
    }
  }
}
puts [format "grid channel: %d M7 straps copied 5.4 um east with %d shapes, channels %.3f to %.3f and %.3f to %.3f um" \
  $copied $shapes [expr {double($floor) / $dbu}] [expr {double([$collector yMin]) / $dbu}] \
  [expr {double([$collector yMax]) / $dbu}] [expr {double($ceiling) / $dbu}]]
if {!$copied} {
  utl::error FLW 922 "grid channel: no strap found in the channels"
}
