# Top ECO plan: cells off the spots over the drop target
# The supply drop of the top's own cells is mostly on the 18 nm M1 and M2 rails between the grid's stacks, which
# stand 10.8 um apart, and beyond the last stack at the end of a row. Sign-off's drop analysis of the round
# before (ECO_DROP_DIR: ir/VDD.voltage.csv and ir/VSS.voltage.csv, each cell's supply voltage at the workload's
# power, and power/instances.tsv, each cell's power) shows which rail segments rise over ECO_DROP_TARGET
# percent. In each such segment the cells' share of the rise goes with their power times their distance from
# the nearer stack. The plan moves the cells of the largest shares beside that stack, in their own row, until
# the segment's share falls by the part of its rise over the target, with ECO_DROP_MARGIN percent to spare. It
# leaves the clock tree, the cells under ECO_DROP_MIN_UW, those more than ECO_DROP_REACH um from a stack and
# those with less than ECO_DROP_SLACK ps of setup at the slow corner where they stand. A moved cell's nets that
# span more than ECO_GUIDE_REACH um take guides of their own, since the incremental global route gave such nets
# detours (run lancers_oc-18).

source $::env(TOP_FLOW_DIR)/eco_session.tcl
set target $::env(ECO_DROP_TARGET)
set margin $::env(ECO_DROP_MARGIN)
set min_power [expr {$::env(ECO_DROP_MIN_UW) * 1e-6}]
set min_slack $::env(ECO_DROP_SLACK)
set max_move $::env(ECO_DROP_REACH)
set reach $::env(ECO_GUIDE_REACH)
set dbu $::eco_dbu

# Read each cell's power
set power [dict create]
set channel [open $::env(ECO_DROP_DIR)/power/instances.tsv]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "eco drop: power/instances.tsv starts with '$header'"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set power [lindex $fields 0] [lindex $fields end]
}
close $channel
puts "eco drop: power of [dict size $power] instances"

# Read each cell's drop on both nets, in percent of the supply
# A cell keeps the worst of its terminals: the lowest voltage on VDD, the highest on VSS. The supply is the
# highest voltage on VDD, at its feed points.
proc read_voltages {file worst} {
  set channel [open $file]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "eco drop: $file starts with '$header'"
  }
  set voltages [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "eco drop: $file has the line '$line'"
    }
    lassign [list [lindex $fields 0] [lindex $fields 5]] name volts
    if {![dict exists $voltages $name] || [tcl::mathfunc::$worst $volts [dict get $voltages $name]] == $volts} {
      dict set voltages $name $volts
    }
  }
  close $channel
  return $voltages
}
set vdd [read_voltages $::env(ECO_DROP_DIR)/ir/VDD.voltage.csv min]
set vss [read_voltages $::env(ECO_DROP_DIR)/ir/VSS.voltage.csv max]
set supply [tcl::mathfunc::max {*}[dict values $vdd]]
set drop [dict create VDD [dict create] VSS [dict create]]
dict for {name volts} $vdd {
  dict set drop VDD $name [expr {100.0 * ($supply - $volts) / $supply}]
}
dict for {name volts} $vss {
  dict set drop VSS $name [expr {100.0 * $volts / $supply}]
}
foreach net {VDD VSS} {
  puts [format "eco drop: %s worst %.3f%% of %.3f V over %d instances" $net \
    [tcl::mathfunc::max {*}[dict values [dict get $drop $net]]] $supply [dict size [dict get $drop $net]]]
}

# Find the grid's stacks on the rails
# Each stack from the rails starts with a via whose bottom layer is M2; the stacks of a net are kept by the
# rail's height, in database units, with their x.
proc via_bottom {shape} {
  if {[set via [$shape getTechVia]] ne "NULL"} {
    return [[$via getBottomLayer] getName]
  }
  if {[set via [$shape getBlockVia]] ne "NULL"} {
    if {[$via hasParams]} {
      return [[[$via getViaParams] getBottomLayer] getName]
    }
    return [[$via getBottomLayer] getName]
  }
  return ""
}
set stacks [dict create]
foreach net {VDD VSS} {
  set rails [dict create]
  foreach swire [[$::eco_block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [via_bottom $shape] ne "M2"} {
        continue
      }
      lassign [$shape getViaXY] x y
      dict lappend rails $y $x
    }
  }
  dict for {y xs} $rails {
    dict set rails $y [lsort -integer -unique $xs]
  }
  dict set stacks $net $rails
  puts "eco drop: $net has stacks on [dict size $rails] rails"
}

# Rail of a net under a cell: its height, or "" where the net has no stack there
proc cell_rail {inst net} {
  set box [$inst getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    if {[dict exists $::stacks $net $y]} {
      return $y
    }
  }
  return ""
}

# Segment of a rail that holds a point: the stacks on either side, "" past the rail's end
proc segment {net y x} {
  set left ""
  set right ""
  foreach stack [dict get $::stacks $net $y] {
    if {$stack <= $x} {
      set left $stack
    } elseif {$right eq ""} {
      set right $stack
    }
  }
  return [list $left $right]
}

# A cell's name as sign-off writes it, without escapes
proc get_name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Cells that may move
# A cell of the clock tree, a macro, a fixed cell or a physical cell stays.
proc movable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Worst setup slack at the cell's pins, in ps
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [exact [get_name_of $inst]]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Collect the segments over the target on each net
# Every standard cell on a segment counts towards its share, whether it stands over the target or not.
set members [dict create]
set hot [dict create]
foreach inst [$::eco_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set plain [get_name_of $inst]
  set watts [expr {[dict exists $power $plain] ? [dict get $power $plain] : 0.0}]
  lassign [center [$inst getBBox]] x y
  foreach net {VDD VSS} {
    set rail [cell_rail $inst $net]
    if {$rail eq ""} {
      continue
    }
    lassign [segment $net $rail [expr {round($x * $dbu)}]] left right
    set key [list $net $rail $left $right]
    set distance [expr {min($left eq "" ? 1e9 : $x - $left / double($dbu),
      $right eq "" ? 1e9 : $right / double($dbu) - $x)}]
    dict lappend members $key [list $inst $watts $distance]
    if {[dict exists $drop $net $name] && [dict get $drop $net $name] > $target} {
      set worst [dict get $drop $net $name]
      if {![dict exists $hot $key] || [dict get $hot $key] < $worst} {
        dict set hot $key $worst
      }
    }
  }
}
puts "eco drop: [dict size $hot] rail segments over $target%"

# Move the cells of the largest shares in each segment over the target
set moved [dict create]
set guided [dict create]
foreach key [lsort -command {apply {{a b} {
  expr {[dict get $::hot $b] < [dict get $::hot $a] ? -1 : 1}
}}} [dict keys $hot]] {
  lassign $key net rail left right
  set worst [dict get $hot $key]

  # Split the segment's rise at its least drop, beside the stacks
  set least $worst
  set total 0.0
  foreach member [dict get $members $key] {
    lassign $member inst watts distance
    set name [$inst getName]
    if {[dict exists $drop $net $name]} {
      set least [expr {min($least, [dict get $drop $net $name])}]
    }
    set total [expr {$total + $watts * $distance}]
  }
  if {$worst - $least <= 0 || $total <= 0} {
    puts [format "eco drop: %s rail at %.3f um, %s to %s: %.3f%% with no rise along it" $net \
      [expr {$rail / double($dbu)}] $left $right $worst]
    continue
  }
  set share [expr {min(1.0, ($worst - $target + $margin) / ($worst - $least))}]

  # Take the largest shares first
  set candidates [lsort -real -decreasing -index 0 [lmap member [dict get $members $key] {
    lassign $member inst watts distance
    list [expr {$watts * $distance}] $inst $watts $distance
  }]]
  set taken 0.0
  set count 0
  foreach candidate $candidates {
    if {$taken >= $share * $total} {
      break
    }
    lassign $candidate part inst watts distance
    set name [$inst getName]
    if {[dict exists $moved $name] || $watts < $min_power || $distance < 1.0 || $distance > $max_move ||
        ![movable $inst] || [cell_slack $inst] < $min_slack} {
      continue
    }

    # Beside the nearer stack, on the cell's side of it
    lassign [center [$inst getBBox]] x y
    set half [expr {[[$inst getMaster] getWidth] / 2.0 / $dbu}]
    if {$right eq "" || ($left ne "" && $x - $left / double($dbu) <= $right / double($dbu) - $x)} {
      set to [expr {$left / double($dbu) + $half + 0.6}]
    } else {
      set to [expr {$right / double($dbu) - $half - 0.6}]
    }
    plan_move $name [format %.3f $to] [format %.3f $y]
    dict set moved $name 1
    set taken [expr {$taken + $part}]
    incr count

    # Guide the moved cell's long nets
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach pin [$other getITerms] {
        lassign [center [$pin getBBox]] px py
        lappend xs $px
        lappend ys $py
      }
      foreach port [$other getBTerms] {
        lassign [center [$port getBBox]] px py
        lappend xs $px
        lappend ys $py
      }
      if {[llength $xs] < 2 || [llength $xs] > 5} {
        continue
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $reach} {
        dict set guided [$other getName] 1
      }
    }
  }
  puts [format "eco drop: %s rail at %.3f um, x %s to %s: %.3f%% (least %.3f%%), %d cells take %.0f%% of its share" \
    $net [expr {$rail / double($dbu)}] [expr {$left eq "" ? "end" : $left / double($dbu)}] \
    [expr {$right eq "" ? "end" : $right / double($dbu)}] $worst $least $count [expr {100.0 * $taken / $total}]]
}
# Time each guided net on its guides' layers
foreach name [dict keys $guided] {
  lappend ::plan [list eco_guide $name]
  eco_guided_model [find_net $name]
}
puts "eco drop: [dict size $moved] cells move, [dict size $guided] nets take guides of their own"

# Report the timing that the plan leaves
eco_report "planned"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
eco_write_plan $::env(ECO_PLAN)
exit
