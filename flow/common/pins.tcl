# Pin placement by bus and edge

# Give the tracks of a layer along one edge that no supply strap blocks
# A track is free when a pin on it keeps the layer's spacing to every supply shape that comes within 0.5 um of
# the edge. Straps that end further in, at a core inset from the die, leave the tracks free.
proc pins_free_tracks {layer_name edge from to} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set depth [expr {$units / 2}]

  if {$edge in {bottom top}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  # Gather the blocked spans along the edge
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        switch $edge {
          bottom { set near [expr {[$wire yMin] < [$die yMin] + $depth}] }
          top { set near [expr {[$wire yMax] > [$die yMax] - $depth}] }
          left { set near [expr {[$wire xMin] < [$die xMin] + $depth}] }
          right { set near [expr {[$wire xMax] > [$die xMax] - $depth}] }
        }
        if {!$near} {
          continue
        }
        if {$edge in {bottom top}} {
          lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        }
      }
    }
  }

  set low [expr {round($from * $units)}]
  set high [expr {round($to * $units)}]
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set open 1
    foreach span $blocked {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

# Place a bus in order along an edge, one pin on every second free track, from the given position on
# Positions count from the die's lower left corner in um. The pin is as deep as the layer's minimum area asks.
# Returns the position after the last pin.
proc pins_place_bus {names layer_name edge from to} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set die [$block getDieArea]
  set width [expr {[$layer getWidth] / double($units)}]
  set depth [expr {max(2 * $width, ceil([$layer getArea] / $width / 0.004) * 0.004 + 0.008)}]

  set free [pins_free_tracks $layer_name $edge $from $to]
  if {[llength $free] < 2 * [llength $names] - 1} {
    utl::error FLW 921 "pins: [llength $names] pins need [expr {2 * [llength $names] - 1}] free $layer_name tracks on the $edge edge between $from and $to um, and [llength $free] are free"
  }

  set index 0
  foreach name $names {
    set track [expr {[lindex $free $index] / double($units)}]
    switch $edge {
      bottom { set location [list $track [expr {[$die yMin] / double($units) + $depth / 2}]] }
      top { set location [list $track [expr {[$die yMax] / double($units) - $depth / 2}]] }
      left { set location [list [expr {[$die xMin] / double($units) + $depth / 2}] $track] }
      right { set location [list [expr {[$die xMax] / double($units) - $depth / 2}] $track] }
    }
    if {$edge in {bottom top}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index 2
  }
  return [expr {[lindex $free [expr {$index - 1}]] / double($units)}]
}

# Name the bits of a bus from one index to another, in that order
proc pins_bits {bus first last} {
  set names {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}
