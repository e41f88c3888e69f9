# Route guides of the ECO's own for long nets
# The incremental global route gives a net that crosses a crowded channel a way through whatever capacity is
# left there, and the detailed route follows it: repeater nets of 100 um took 300 to 480 um of wire, most of it
# on M2 to M4 (run lancers_oc-17). A net named by eco_guide instead gets guides along one Manhattan way on the
# two top signal layers: a vertical leg on the driver's column, a horizontal leg on a lane, and a vertical leg
# on each load's column, with via stacks at the pins and the corners. The lane is given, or else the driver's
# row where that row crosses no box in which the horizontal layer is blocked (ECO_GUIDE_BLOCKED), or else the
# load's row. Each guide is three global-route cells wide, so that the detailed router has tracks to pick.
# An output port counts as a load at its pin. Used from eco_route.tcl after the incremental global route: guided
# nets lose the guides that it gave them.

set eco_guided {}
proc eco_guide {net_name {lane {}}} {
  lappend ::eco_guided [list $net_name $lane]
}

# ECO_GUIDE_LAYERS names the horizontal layers and the vertical ones, ECO_GUIDE_HALF_WIDTH the cells that each
# guide takes on either side of its way.
namespace eval eco_guides {
  variable horizontal {M6}
  variable vertical {M7}
  variable half 1
  variable cell 570
  if {[info exists ::env(ECO_GUIDE_LAYERS)]} {
    lassign $::env(ECO_GUIDE_LAYERS) horizontal vertical
  }
  if {[info exists ::env(ECO_GUIDE_HALF_WIDTH)]} {
    set half $::env(ECO_GUIDE_HALF_WIDTH)
  }
}

# Centre and top layer of a pin's shapes, in database units
proc eco_guides::pin_point {iterm} {
  set box [$iterm getBBox]
  set top ""
  set level -1
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
        set top $layer
      }
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $top]
}

# Snap a coordinate to the start of its global-route cell
proc eco_guides::snap {value} {
  variable cell
  return [expr {($value / $cell) * $cell}]
}

# One guide on a layer, from one point to another, widened by a cell on each side
proc eco_guides::add {net layer via_layer x0 y0 x1 y1 {term 0}} {
  variable cell
  variable half
  set xa [expr {[snap [expr {min($x0, $x1)}]] - $half * $cell}]
  set ya [expr {[snap [expr {min($y0, $y1)}]] - $half * $cell}]
  set xb [expr {[snap [expr {max($x0, $x1)}]] + ($half + 1) * $cell}]
  set yb [expr {[snap [expr {max($y0, $y1)}]] + ($half + 1) * $cell}]
  set die [[ord::get_db_block] getDieArea]
  set xa [expr {max($xa, [$die xMin])}]
  set ya [expr {max($ya, [$die yMin])}]
  set xb [expr {min($xb, [$die xMax])}]
  set yb [expr {min($yb, [$die yMax])}]
  set rect [odb::Rect]
  $rect init $xa $ya $xb $yb
  set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# A via stack at a point between two routing levels
proc eco_guides::stack {net x y from to {term_level -1}} {
  set tech [ord::get_db_tech]
  set step [expr {$to > $from ? 1 : -1}]
  for {set level $from} {$level != $to} {incr level $step} {
    set layer [$tech findRoutingLayer $level]
    set next [$tech findRoutingLayer [expr {$level + $step}]]
    add $net $layer $next $x $y $x $y [expr {$level == $term_level}]
  }
  # A pin at the stack's lower end gets its own guide, as the global router gives one; a pin on the stack's only
  # layer too
  if {$to == $term_level && $step < 0} {
    add $net [$tech findRoutingLayer $to] [$tech findRoutingLayer [expr {$to + 1}]] $x $y $x $y 1
  } elseif {$to == $term_level && $from == $to} {
    add $net [$tech findRoutingLayer $to] [$tech findRoutingLayer [expr {$to - 1}]] $x $y $x $y 1
  }
}

# Whether a horizontal leg on a row crosses a blocked box
proc eco_guides::crosses {y x0 x1} {
  if {![info exists ::env(ECO_GUIDE_BLOCKED)]} {
    return 0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach box $::env(ECO_GUIDE_BLOCKED) {
    lassign $box bx0 by0 bx1 by1
    if {$y > $by0 * $dbu && $y < $by1 * $dbu && max($x0, $x1) > $bx0 * $dbu && min($x0, $x1) < $bx1 * $dbu} {
      return 1
    }
  }
  return 0
}

# Replace a net's guides by the Manhattan way from its driver to each load
# Each leg takes a guide on every layer of its direction, the pins take via stacks from their own layer to the
# highest of those layers, and the corners from the lowest to the highest.
proc eco_guides::guide {net lane} {
  variable horizontal
  variable vertical
  set tech [ord::get_db_tech]
  set levels [lmap name [concat $horizontal $vertical] {[$tech findLayer $name] getRoutingLevel}]
  set low [tcl::mathfunc::min {*}$levels]
  set high [tcl::mathfunc::max {*}$levels]
  set dbu [$tech getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [pin_point $iterm]
    }
  }
  # An output port is a load at its pin's first shape
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      error "eco: [$net getName] is driven by a port"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$box getTechLayer]]
  }
  if {$driver eq "" || ![llength $loads]} {
    error "eco: [$net getName] needs one driving cell pin and a load to be guided"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign [pin_point $driver] xd yd driver_layer
  set driver_level [$driver_layer getRoutingLevel]
  stack $net $xd $yd $driver_level $high $driver_level
  foreach load $loads {
    lassign $load xl yl load_layer
    set load_level [$load_layer getRoutingLevel]
    if {$lane ne ""} {
      set y [expr {round($lane * $dbu)}]
    } elseif {![crosses $yd $xd $xl]} {
      set y $yd
    } else {
      set y $yl
    }
    # Vertical legs on the driver's and the load's columns, a horizontal leg on the lane between them
    foreach name $vertical {
      set layer [$tech findLayer $name]
      add $net $layer $layer $xd $yd $xd $y
      add $net $layer $layer $xl $y $xl $yl
    }
    foreach name $horizontal {
      set layer [$tech findLayer $name]
      add $net $layer $layer $xd $y $xl $y
    }
    stack $net $xd $y $low $high
    stack $net $xl $y $low $high
    stack $net $xl $yl $high $load_level $load_level
  }
}

# Guide every named net, after the incremental global route
proc eco_apply_guides {} {
  set block [ord::get_db_block]
  foreach entry $::eco_guided {
    lassign $entry name lane
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # Bus bits stand in the database with their brackets escaped
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name to guide"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    eco_guides::guide $net $lane
  }
  puts "eco: [llength $::eco_guided] nets take guides of their own"
}
