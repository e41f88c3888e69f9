# Top supply pins and bank rows

# Keep the supply pins on M9 only
# pdngen makes pin shapes of every grid shape that reaches the die's edge, as the M1 and M2 rails and the banks'
# M8 straps do there. The top is fed from above on M9, so each supply pin is made again from its M9 shapes.
set top_layer [[ord::get_db_tech] findLayer M9]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set kept {}
  set removed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr removed
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $kept {
    odb::dbBox_create $bpin $top_layer {*}$box
  }
  $bpin setPlacementStatus FIRM
  puts "supply pins: [$bterm getName] keeps [llength $kept] shapes on M9 and loses $removed below"
}

# Move the east half of each bank's middle rows down by one row
# The middle group over each bank holds VSS, VDD, VSS and VDD rows, with VDD right over the straps' middle. Its
# east half moves down by one row pitch, with every via and patch under it, so that VSS stands over the middle
# there and each rail has a row over the middle of half the straps. The break between the halves is 1.0 um, the
# M8 spacing of long edges, and clear of the straps' stacks and the M9 straps.
set block [ord::get_db_block]
set micron [$block getDefUnits]
# One row pitch of the group in pdn.tcl: 1.6 um rows, 1.0 um apart
set row_step [expr {round(2.6 * $micron)}]
set row_gap [expr {round(1.0 * $micron)}]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rf_bank"} {
    continue
  }
  set box [$inst getBBox]
  set low 1e12
  set high -1e12
  set straps {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if {[$layer getName] ne "M5"} continue
      set low [expr {min($low, [$shape yMin])}]
      set high [expr {max($high, [$shape yMax])}]
      lappend straps [list [$shape xMin] [$shape xMax]]
    }
  }
  set middle [expr {($low + $high) / 2}]
  set band_low [expr {$middle - 2 * $row_step - $row_gap}]
  set band_high [expr {$middle + 2 * $row_step + $row_gap}]

  # Find a break clear of the straps' stacks and the M9 straps
  set busy $straps
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
          lappend busy [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set split ""
  for {set offset 0} {$offset < 20 * $micron && $split eq ""} {incr offset 10} {
    foreach candidate [list [expr {$centre + $offset}] [expr {$centre - $offset}]] {
      set clear 1
      foreach span $busy {
        if {[lindex $span 0] < $candidate + $row_gap && [lindex $span 1] > $candidate - $row_gap} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set split $candidate
        break
      }
    }
  }
  if {$split eq ""} {
    utl::error FLW 911 "no break for the middle rows over [$inst getName]"
  }

  # Move the shapes east of the break
  set moved 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$y < $band_low || $y > $band_high || [$shape xMax] <= $split || [$shape xMin] >= [$box xMax]} continue
        if {[$shape xMin] < [$box xMin]} continue
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          lassign [$shape getViaXY] x y_via
          odb::dbSBox_create $swire $via $x [expr {$y_via - $row_step}] [$shape getWireShapeType]
          odb::dbSBox_destroy $shape
        } elseif {[$shape getTechLayer] eq $m8} {
          set west_end [expr {$split - $row_gap / 2}]
          set east_start [expr {$split + $row_gap / 2}]
          odb::dbSBox_create $swire $m8 $east_start [expr {[$shape yMin] - $row_step}] [$shape xMax] \
            [expr {[$shape yMax] - $row_step}] [$shape getWireShapeType]
          if {[$shape xMin] < $west_end} {
            odb::dbSBox_create $swire $m8 [$shape xMin] [$shape yMin] $west_end [$shape yMax] [$shape getWireShapeType]
          }
          odb::dbSBox_destroy $shape
        } elseif {[$shape getTechLayer] ne $m9} {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [expr {[$shape yMin] - $row_step}] [$shape xMax] \
            [expr {[$shape yMax] - $row_step}] [$shape getWireShapeType]
          odb::dbSBox_destroy $shape
        } else {
          continue
        }
        incr moved
      }
    }
  }
  puts [format "grid: %s middle rows break at %.3f um, %d shapes moved east of it" [$inst getName] \
    [expr {$split / double($micron)}] $moved]
}

# Placement blockages over the rails' via stacks
source $::env(TOP_FLOW_DIR)/stack_keepout.tcl
stack_keepout_create
