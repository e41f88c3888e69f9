# Collector scan chains by clock branch

source $::env(COMMON_DIR)/scan.tcl

# Stitch the scan flops clock branch by clock branch, each branch by location
# Each bit's bank ports, slots and dispatch flop stand together here, under eleven different clock gates, so
# chaining neighbours on the die made most links cross between far branches of the tree. Such a link missed
# hold by up to 10 ps at FF, and repair gave it a delay cell. Chained within one gated clock, neighbours share
# most of their tree.
proc collector_stitch_by_clock {in_port out_port report_file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {4.0 * $row_height / $units}]

  # Count the chains
  set chains 0
  while {[$block findBTerm "$in_port\[$chains\]"] ne "NULL"} {
    incr chains
  }
  if {$chains == 0} {
    utl::error FLW 904 "scan: no $in_port ports"
  }

  # Gather the placed scan flops by the net on their clock pin
  set branches {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      utl::error FLW 906 "scan: [$inst getName] is not placed"
    }
    set clock [[$inst findITerm CLK] getNet]
    set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    dict lappend branches $clock_name [list $inst $x $y]
    incr count
  }
  if {$count < $chains} {
    utl::error FLW 907 "scan: $count scan flops for $chains chains"
  }

  # Order each branch in stripes of about one chain's length, then the branches one after another
  set length [expr {($count + $chains - 1) / $chains}]
  set order {}
  foreach clock_name [lsort [dict keys $branches]] {
    set flops [lsort -real -index 1 [dict get $branches $clock_name]]
    set stripes [expr {max(1, round([llength $flops] / double($length)))}]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set first [expr {$stripe * [llength $flops] / $stripes}]
      set last [expr {($stripe + 1) * [llength $flops] / $stripes - 1}]
      lappend order {*}[scan_order_stripe [lrange $flops $first $last] $band]
    }
    puts "scan: [llength $flops] flops on $clock_name in $stripes stripes"
  }

  # Cut the order into chains of equal length and thread each from its input port
  set report [open $report_file w]
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set longest [expr {max($longest, [llength $members])}]
    set previous [scan_port_net $block "$in_port\[$chain\]"]
    foreach inst $members {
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
    puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  }
  close $report
  puts "scan: stitched $count flops into $chains chains of at most $longest"
  return $longest
}

set longest [collector_stitch_by_clock scan_in scan_out $::env(REPORTS_DIR)/scan_chains.txt]
if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
  utl::error FLW 908 "scan: a chain of $longest flops is over the limit of $::env(SCAN_CHAIN_LIMIT)"
}
