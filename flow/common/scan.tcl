# Scan insertion in the database

# Match an instance against the patterns that stay off the chains
proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find or make the net on a port
proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "scan: port $port_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Swap each rising-edge flop for the scan flop of the same drive and threshold voltage
# ASAP7's SDFH has only QN, like the DFFHQN that synthesis maps to, so the logic is unchanged.
proc scan_swap_flops {enable_port excluded} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      if {[regexp {^(DFF|SDF)} $master_name] && ![string match SDFH* $master_name]} {
        utl::warn FLW 902 "scan: $name ($master_name) has no scan twin"
      }
      continue
    }
    if {[scan_excluded $name $excluded]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 903 "scan: SDFH${drive}_ASAP7_75t_$vt is not loaded"
    }

    # Keep the signal connections
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend connections [[$iterm getMTerm] getName] $net
    }

    # Rebuild the instance under its own name
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  puts "scan: swapped $swapped flops for scan flops, kept [llength $kept] off the chains"
  foreach name $kept {
    puts "scan:   kept $name"
  }
  return $swapped
}

# Order one stripe of flops: north along its west half, south along its east half
# Within bands of rows the order turns at each band, so that neighbours in the chain are neighbours on the die.
proc scan_order_stripe {flops band} {
  set west {}
  set east {}
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  foreach flop [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west $flop
  }
  foreach flop [lrange $by_x $half end] {
    lappend east $flop
  }

  set keyed {}
  foreach flop $west {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : 1.0e5 - $x}]
    lappend keyed [list [expr {$row * 1.0e6 + $along}] $inst]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order [lindex $entry 1]
  }

  set keyed {}
  foreach flop $east {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 == 0 ? 1.0e5 - $x : $x}]
    lappend keyed [list [expr {$row * 1.0e6 + $along}] $inst]
  }
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend order [lindex $entry 1]
  }
  return $order
}

# Drive an output port from a net, through a buffer if the net already reaches a port
proc scan_drive_port {block bterm net buffer_master} {
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    scan_sweep_net $old_net
  }
  if {[llength [$net getBTerms]] > 0} {
    set name "scan_out_buffer_[string map {[ _ ] {}} [$bterm getName]]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffered [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set net $buffered
  }
  $bterm connect $net
}

# Remove a net, and a tie cell on it, once nothing reads it
proc scan_sweep_net {net} {
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$readers > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Stitch the scan flops into chains by location, one for each bit of the scan ports
# Chains run in stripes of equal flop count across the core. SDFH's QN feeds the next SI, so every chain inverts.
proc scan_stitch_chains {in_port out_port excluded report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {4.0 * $row_height / [$block getDbUnitsPerMicron]}]

  # Count the chains
  set chains 0
  while {[$block findBTerm "$in_port\[$chains\]"] ne "NULL"} {
    incr chains
  }
  if {$chains == 0} {
    utl::error FLW 904 "scan: no $in_port ports"
  }

  # Gather the placed scan flops
  set units [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[scan_excluded [$inst getName] $excluded]} {
      utl::error FLW 905 "scan: [$inst getName] is a scan flop but matches an excluded pattern"
    }
    if {![$inst isPlaced]} {
      utl::error FLW 906 "scan: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    lappend flops [list $inst $x $y]
  }
  set count [llength $flops]
  if {$count < $chains} {
    utl::error FLW 907 "scan: $count scan flops for $chains chains"
  }

  # Cut the die into stripes of equal flop count
  set by_x [lsort -real -index 1 $flops]
  set report [open $report_file w]
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set order [scan_order_stripe [lrange $by_x $first $last] $band]
    set longest [expr {max($longest, [llength $order])}]

    # Thread the chain from its input port
    set previous [scan_port_net $block "$in_port\[$chain\]"]
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous
      }
    }
    scan_drive_port $block [$block findBTerm "$out_port\[$chain\]"] $previous $buffer_master

    puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
  close $report
  puts "scan: stitched $count flops into $chains chains of at most $longest"
  return $longest
}
