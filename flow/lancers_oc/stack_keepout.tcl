# Keep the top's cells off the rails' via stacks
# Each 0.544 um M7 strap of the top's grid stands on a via stack down to every rail of its net (pdn.tcl, M2 to
# M7), whose M3 to M6 pads fill the strap's width at each rail, 0.54 um apart. No M3 wire passes along such a
# column, and a pin under it or beside it reaches M3 only on the column's far side. In the band west of the
# monitor, where the top's logic stands densest, the detailed router left its last violations there: of the 138
# in pass 15 of run lancers_oc-26, every one lay within 0.4 um of a column and 134 were shorts of a signal with
# the column's pads; the one that was left from pass 50 to 58 was an AO21 pin's net against the VSS pads at
# x 44.96 um. So each strap gets a hard placement blockage over its width and STACK_KEEPOUT_MARGIN um either
# side, from row to row, and every stage that places cells checks that none stands on one.

# The top grid's M7 straps outside the macros, as {xMin yMin xMax yMax} in database units
proc stack_keepout_straps {block} {
  set tech [[$block getDataBase] getTech]
  set m7 [$tech findLayer M7]
  set micron [$block getDbUnitsPerMicron]
  set width [expr {int(round(0.544 * $micron))}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        if {[$box getDX] != $width || [$box getDY] < 10 * $width} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach macro $macros {
          if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $straps
}

# Hard placement blockages over each strap, clipped to the core
# The rows' end caps and taps stand fixed from the floorplan on, and the placement check counts a cell under a
# blockage as out of its row, so each strap's blockage leaves out the rows in which a fixed cell meets it.
proc stack_keepout_create {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set margin [expr {int(round($::env(STACK_KEEPOUT_MARGIN) * $micron))}]
  set core [$block getCoreArea]
  set fixed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
      lappend fixed [$inst getBBox]
    }
  }
  set count 0
  set area 0.0
  foreach strap [stack_keepout_straps $block] {
    lassign $strap x0 y0 x1 y1
    set x0 [expr {max($x0 - $margin, [$core xMin])}]
    set x1 [expr {min($x1 + $margin, [$core xMax])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    set cuts {}
    foreach box $fixed {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend cuts [list [$box yMin] [$box yMax]]
      }
    }
    set low $y0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      if {$cut_low > $low} {
        odb::dbBlockage_create $block $x0 $low $x1 $cut_low
        incr count
        set area [expr {$area + ($x1 - $x0) * double($cut_low - $low) / ($micron * $micron)}]
      }
      set low [expr {max($low, $cut_high)}]
    }
    if {$y1 > $low} {
      odb::dbBlockage_create $block $x0 $low $x1 $y1
      incr count
      set area [expr {$area + ($x1 - $x0) * double($y1 - $low) / ($micron * $micron)}]
    }
  }
  if {$count == 0} {
    utl::error FLW 920 "stack keepout: the grid has no M7 strap outside the macros"
  }
  puts [format "stack keepout: %d placement blockages over the M7 straps, %.1f um2" $count $area]
}

# Stop if a placed standard cell overlaps a hard placement blockage
proc stack_keepout_check {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }
  if {![llength $blockages]} {
    utl::error FLW 921 "stack keepout: the layout has no placement blockage to check"
  }
  set bad 0
  foreach inst [$block getInsts] {
    # Taps stand at fixed places from the floorplan on, and fillers carry no pin
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE FIXED} ||
        [string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} continue
    set box [$inst getBBox]
    foreach blockage $blockages {
      if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] &&
          [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
        if {$bad < 10} {
          puts "stack keepout: [$inst getName] ([[$inst getMaster] getName]) overlaps a blockage"
        }
        incr bad
        break
      }
    }
  }
  if {$bad} {
    utl::error FLW 922 "stack keepout: $bad cells overlap a placement blockage"
  }
  puts "stack keepout: no cell on [llength $blockages] blockages"
}
