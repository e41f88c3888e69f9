# Standard cells off the macros before legalization
# Port buffers and repair buffers on the nets that cross a bank can end up over it, up to 90 um from any row,
# beyond the legalizer's reach. Each such cell moves straight up or down to just outside the macro and its
# row halo, on the side nearer the band, and the legalizer takes it from there. A hold buffer goes beside its
# nearest load off the macros instead: it only adds delay, and moved toward the band it drove a wire of 100 um
# from there, 358 ps at the slow corner (lr_data, run lancers_oc-13).

# Give the origin of the load off the macros nearest a cell, or nothing
proc top_cell_load_site {inst macros} {
  set box [$inst getBBox]
  set best {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set other [[$load getInst] getBBox]
      set x [$other xMin]
      set y [$other yMin]
      if {[top_point_on_macro $x $y $macros]} continue
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  return [lrange $best 1 end]
}

proc top_point_on_macro {x y macros} {
  foreach macro $macros {
    lassign $macro left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

proc top_cells_off_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set gap [expr {[$block getDbUnitsPerMicron] / 2}]
  set units [$block getDbUnitsPerMicron]
  set halo_x [expr {round($::env(TOP_ROWS_HALO_X) * $units)}]
  set halo_y [expr {round($::env(TOP_ROWS_HALO_Y) * $units)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set height [$master getHeight]
    if {[string match hold* [$inst getName]] && [top_point_on_macro $x $y $macros]} {
      set site [top_cell_load_site $inst $macros]
      if {$site ne {}} {
        lassign $site x y
      }
    }
    for {set step 0} {$step < 4} {incr step} {
      set inside {}
      foreach macro $macros {
        lassign $macro left bottom right top
        if {$x < $right && $x + [$master getWidth] > $left && $y < $top && $y + $height > $bottom} {
          set inside $macro
          break
        }
      }
      if {$inside eq {}} break
      lassign $inside left bottom right top
      if {$bottom + $top > 2 * $middle} {
        set y [expr {$bottom - $height - $gap}]
      } else {
        set y [expr {$top + $gap}]
      }
    }
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "off macros: moved $moved cells to the edges of the macros that they stood on"
}

