# Channel widths between the top's partitions

# Run from the project's root. The top's final database is read where it exists, else its placed one, unless OWN_ODB
# names another.
set limit_um 12.0
set partition_masters {rf_bank operand_collector}

if {[info exists ::env(OWN_ODB)]} {
  set odb $::env(OWN_ODB)
} elseif {[file exists build/lancers_oc/final.odb]} {
  set odb build/lancers_oc/final.odb
} else {
  set odb build/lancers_oc/placed.odb
}
if {![file exists $odb]} {
  puts "own-channels: FAIL $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
puts "own-channels: lancers_oc from $odb"

# Collect the partitions and the other macros
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $partition_masters} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}
puts "own-channels: [llength $partitions] partitions, [llength $macros] other macros"
if {[llength $partitions] < 2} {
  puts "own-channels: FAIL fewer than two partitions"
  exit 1
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Measure the gap between each pair of partitions that face each other
# Two partitions face each other where their spans overlap along one axis. The gap between them over that common
# span is a channel if no other macro or partition stands in it. The band of top logic holds the staging SRAMs and
# the monitor, so it is not a channel.
set channels 0
set failures 0
set count [llength $partitions]
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set first [lindex $partitions $i]
    set second [lindex $partitions $j]
    lassign [box_of $first] ax0 ay0 ax1 ay1
    lassign [box_of $second] bx0 by0 bx1 by1
    set pair "[$first getName] to [$second getName]"
    if {[overlaps [box_of $first] [box_of $second]]} {
      puts "own-channels: FAIL $pair overlap"
      incr failures
      continue
    }
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 < $x1} {
      set gap [list $x0 [expr {min($ay1, $by1)}] $x1 [expr {max($ay0, $by0)}]]
      set direction "horizontal"
      set span [expr {($x1 - $x0) / $units}]
    } elseif {$y0 < $y1} {
      set gap [list [expr {min($ax1, $bx1)}] $y0 [expr {max($ax0, $bx0)}] $y1]
      set direction "vertical"
      set span [expr {($y1 - $y0) / $units}]
    } else {
      continue
    }
    lassign $gap gx0 gy0 gx1 gy1
    if {$direction eq "horizontal"} {
      set width [expr {($gy1 - $gy0) / $units}]
    } else {
      set width [expr {($gx1 - $gx0) / $units}]
    }

    # Skip a gap that another macro or partition stands in
    set inside {}
    foreach other [concat $partitions $macros] {
      if {$other ne $first && $other ne $second && [overlaps $gap [box_of $other]]} {
        lappend inside [$other getName]
      }
    }
    if {[llength $inside] > 0} {
      puts [format "own-channels: %s, %.2f um apart, not a channel: %d macros between them (%s)" $pair $width \
        [llength $inside] [join [lrange $inside 0 2] {, }]]
      continue
    }

    # Judge the channel
    incr channels
    if {$width > $limit_um} {
      puts [format "own-channels: FAIL %s channel %s, %.2f um wide over %.1f um, above %.0f um" $direction $pair $width \
        $span $limit_um]
      incr failures
    } else {
      puts [format "own-channels: %s channel %s, %.2f um wide over %.1f um" $direction $pair $width $span]
    }
  }
}

if {$channels == 0} {
  puts "own-channels: FAIL no channel between partitions found"
  exit 1
}
if {$failures > 0} {
  puts "own-channels: FAIL $failures of the partition pairs break the limit of $limit_um um"
  exit 1
}
puts "own-channels: PASS $channels channels, each at most $limit_um um"
