# Top scan chains by location after the first global placement
source $::env(COMMON_DIR)/scan.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set band [expr {4.0 * [[[lindex [$block getRows] 0] getSite] getHeight] / $units}]

# Name the clock port behind a clock pin, through buffers and clock gates
proc scan_clock_port {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the top's chains
# The partitions own the scan bits that reach their scan ports, and the top's flops take the others.
set chains {}
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set taken 0
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        set taken 1
      }
    }
  }
  if {!$taken} {
    lappend chains $bit
  }
}
if {[llength $chains] < 2} {
  utl::error FLW 931 "scan: [llength $chains] scan bits are free for the top's chains"
}

# Sort the scan flops by clock
# The hclk flops get a chain of their own, so that no chain mixes the two clocks.
set core {}
set fabric {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  switch [scan_clock_port [$inst findITerm CLK]] {
    clk { lappend core $entry }
    hclk { lappend fabric $entry }
    default { utl::error FLW 932 "scan: no clock port found behind [$inst getName]" }
  }
}

# Thread one chain
proc scan_thread {block bit order buffer_master report} {
  set previous [scan_port_net $block "scan_in\[$bit\]"]
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  scan_drive_port $block [$block findBTerm "scan_out\[$bit\]"] $previous $buffer_master
  puts $report "chain $bit length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

# Stitch the hclk flops on the last free bit and the clk flops in stripes on the others
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set fabric_bit [lindex $chains end]
set core_bits [lrange $chains 0 end-1]
scan_thread $block $fabric_bit [scan_order_stripe $fabric $band] $buffer_master $report
set longest [llength $fabric]
set count [llength $core]
set by_x [lsort -real -index 1 $core]
set stripes [llength $core_bits]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set first [expr {$stripe * $count / $stripes}]
  set last [expr {($stripe + 1) * $count / $stripes - 1}]
  set order [scan_order_stripe [lrange $by_x $first $last] $band]
  scan_thread $block [lindex $core_bits $stripe] $order $buffer_master $report
  set longest [expr {max($longest, [llength $order])}]
}
close $report
puts "scan: stitched [llength $core] clk flops on bits [lindex $core_bits 0] to [lindex $core_bits end] and\
  [llength $fabric] hclk flops on bit $fabric_bit, at most $longest a chain"
if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
  utl::error FLW 933 "scan: a chain of $longest flops is over the limit of $::env(SCAN_CHAIN_LIMIT)"
}

source $::env(TOP_FLOW_DIR)/supply.tcl
