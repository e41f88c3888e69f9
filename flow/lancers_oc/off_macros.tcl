# Standard cells off the macros before legalization
# Port buffers and repair buffers on the nets that cross a bank can end up over it, up to 90 um from any row,
# beyond the legalizer's reach. Each such cell moves straight up or down to just outside the macro and its
# row halo, on the side nearer the band, and the legalizer takes it from there.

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
    if {$y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "off macros: moved $moved cells to the edges of the macros that they stood on"
}

