# Cells off the macros ahead of detailed placement
source $::env(TOP_FLOW_DIR)/off_macros.tcl
top_cells_off_macros

# Move the write bus's drivers into the strip along their channel
# The copy for banks 0 and 1 goes to the strip between the band's north edge and bank 0, and the copy for banks
# 2 and 3 to the strip between bank 2 and the band's south edge, each register with the inverters and buffers
# between it and the banks' pins. A driver in the middle of the band would join its bank pins by a tree across the
# collector, where only M7 is free. Each strip is the channel itself, so that the tree from the strip runs along
# the channel. Detailed placement then legalizes the cells there.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set collector_box [[$block findInst u_collector] getBBox]
set left [expr {int(round($::env(TOP_WEST_STRIP) * $micron))}]
set right [expr {[$collector_box xMin] - 2 * $micron}]
set strips [dict create \
  north [list [$collector_box yMax] [[[$block findInst u_bank0] getBBox] yMin]] \
  south [list [[[$block findInst u_bank2] getBBox] yMax] [$collector_box yMin]]]
set banks [dict create u_bank0 north u_bank1 north u_bank2 south u_bank3 south]
set moved {}
dict for {bank side} $banks {
  lassign [dict get $strips $side] bottom top
  foreach term [[$block findInst $bank] getITerms] {
    if {![regexp {^wr_(data|mask|row|tag)} [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} break
      if {[lsearch -exact $moved [$inst getName]] < 0} {
        set box [$inst getBBox]
        set x [expr {min(max([$box xMin], $left), $right - [$box getDX])}]
        set y [expr {min(max([$box yMin], $bottom), $top - [$box getDY])}]
        $inst setLocation $x $y
        lappend moved [$inst getName]
      }
      # Stop at the register, and follow a buffer or inverter back to its input
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
}
if {[llength $moved] == 0} {
  utl::error FLW 906 "write bus: no driver of the banks' write pins found"
}
puts "write bus: [llength $moved] registers, inverters and buffers kept along the channels"
