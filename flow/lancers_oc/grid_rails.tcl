# Rails that end short of a strap

# Extend each M2 rail that ends within 2 um of an M7 strap of its net to that strap, with a stack
# pdngen stacks a strap only onto the rails under it. Where a row segment ends just short of a strap, as west
# of the collector (VDD rails end at 163.836 um, the VDD strap stands at 164.816 um) and west of the staging
# SRAMs (VSS rails end at 33.912 um, the strap at 34.128 um), the last cells of the row reach a strap only
# 10.8 um away along their rails: 11.8 mV (1.69%) at rebuffer16182 on VDD after the channel straps. Each such
# rail is extended on M2 to the strap's far edge, and takes a copy of the stack that joins the same rail to its
# nearest other strap of the net.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(2.0 * $dbu)}]
set m2 [[ord::get_db_tech] findLayer M2]
set extended 0
set copies 0
foreach net {VDD VSS} {
  set straps {}
  set rails {}
  set vias [dict create]
  set wires [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getBlockVia]
        set bottom [[expr {$via ne "NULL" ? [[$via getViaParams] getBottomLayer] : [[$shape getTechVia] getBottomLayer]}] getName]
        if {$bottom in {M2 M3 M4 M5 M6}} {
          dict lappend vias $y [list $x $shape $swire]
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "M7"} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {$layer eq "M2" && [$shape getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list $shape $swire]
      } elseif {$layer in {M3 M4 M5 M6}} {
        dict lappend wires "[expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]" \
          [list $shape $swire]
      }
    }
  }
  foreach rail $rails {
    lassign $rail shape swire
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$y < $y0 || $y > $y1} {
        continue
      }
      if {$x0 > [$shape xMax] && $x0 - [$shape xMax] <= $reach} {
        set from [$shape xMax]
        set to $x1
      } elseif {$x1 < [$shape xMin] && [$shape xMin] - $x1 <= $reach} {
        set from $x0
        set to [$shape xMin]
      } else {
        continue
      }
      set centre [expr {($x0 + $x1) / 2}]

      # The nearest stack on the same rail
      set template ""
      if {[dict exists $vias $y]} {
        foreach entry [dict get $vias $y] {
          set x [lindex $entry 0]
          if {$x >= [$shape xMin] && $x <= [$shape xMax] &&
              ($template eq "" || abs($x - $centre) < abs($template - $centre))} {
            set template $x
          }
        }
      }
      if {$template eq ""} {
        continue
      }
      set shift [expr {$centre - $template}]

      # Extend the rail and copy the stack
      odb::dbSBox_create $swire $m2 [expr {min($from, $to)}] [$shape yMin] [expr {max($from, $to)}] [$shape yMax] \
        [$shape getWireShapeType]
      foreach entry [dict get $vias $y] {
        lassign $entry x via_shape via_swire
        if {$x != $template} {
          continue
        }
        set type [$via_shape getWireShapeType]
        if {[set via [$via_shape getBlockVia]] ne "NULL"} {
          odb::dbSBox_create $via_swire $via [expr {$x + $shift}] $y $type
        } else {
          odb::dbSBox_create $via_swire [$via_shape getTechVia] [expr {$x + $shift}] $y $type
        }
        incr copies
      }
      if {[dict exists $wires "$template $y"]} {
        foreach entry [dict get $wires "$template $y"] {
          lassign $entry wire wire_swire
          odb::dbSBox_create $wire_swire [$wire getTechLayer] [expr {[$wire xMin] + $shift}] [$wire yMin] \
            [expr {[$wire xMax] + $shift}] [$wire yMax] [$wire getWireShapeType]
          incr copies
        }
      }
      incr extended
    }
  }
}
puts "grid rails: $extended rails extended to a strap with $copies stack shapes"
if {!$extended} {
  utl::error FLW 925 "grid rails: no rail found short of a strap"
}
