# Cells off the macros ahead of detailed placement
source $::env(TOP_FLOW_DIR)/off_macros.tcl
top_cells_off_macros

# Move the write bus's drivers under their banks' pins
# The writer registers the bus twice: the west copy for banks 0 and 2, the east copy for banks 1 and 3. The two
# banks of a copy face each other across the band, bank 2 flipped in y from bank 0 and bank 3 from bank 1, so each
# bit's two write pins stand at the same x. Each register, with its load multiplexer and the inverters and buffers
# between it and the banks' pins, moves to the x of its pins. The west copy goes into the channel along the band's
# north edge (even bits) or its south edge (odd bits), so that its two branches run straight up and down. The banks'
# write windows stand at their outer ends, so the east copy's pins lie east of the collector, and its cells spread
# over the band there at their pins' x, north or south half. Detailed placement then legalizes the cells.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set collector_box [[$block findInst u_collector] getBBox]
set left [expr {int(round($::env(TOP_WEST_STRIP) * $micron))}]
set east [expr {[$collector_box xMax] + 2 * $micron}]
set strips [dict create \
  north [list [$collector_box yMax] [[[$block findInst u_bank0] getBBox] yMin]] \
  south [list [[[$block findInst u_bank2] getBBox] yMax] [$collector_box yMin]]]
set banks [dict create u_bank0 north u_bank1 north u_bank2 south u_bank3 south]

# Each driver's pin x and the channels of the banks that it reaches
set pin_x [dict create]
set sides [dict create]
dict for {bank side} $banks {
  foreach term [[$block findInst $bank] getITerms] {
    if {![regexp {^wr_(data|mask|row|tag)} [[$term getMTerm] getName]]} continue
    set x [[$term getBBox] xCenter]
    set net [$term getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} break
      dict lappend pin_x $inst $x
      dict lappend sides $inst $side
      # Stop at the register, and follow a buffer or inverter back to its input
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        # Take the register's load multiplexer along: the gates ahead of its D input that feed nothing else
        set cone [list [$inst findITerm D]]
        for {set level 0} {$level < 3 && [llength $cone] > 0} {incr level} {
          set next {}
          foreach input $cone {
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            if {[llength [[$input getNet] getITerms]] != 2} continue
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set gate [$driver getInst]
            if {[[$gate getMaster] isBlock] || [$gate isFixed] || [[$gate getMaster] isSequential]} continue
            dict lappend pin_x $gate $x
            dict lappend sides $gate $side
            foreach gate_input [$gate getITerms] {
              if {[$gate_input isInputSignal]} {
                lappend next $gate_input
              }
            }
          }
          set cone $next
        }
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
}
if {[dict size $pin_x] == 0} {
  utl::error FLW 906 "write bus: no driver of the banks' write pins found"
}

# Move each driver, alternating the shared ones between the channels by the order of their pins
# Cells of one bit's chain reach the same pins, so they stay together in one channel.
set positions [lsort -integer -unique [lmap inst [dict keys $pin_x] {lindex [dict get $pin_x $inst] 0}]]
set rank [dict create]
set index 0
foreach position $positions {
  dict set rank $position $index
  incr index
}
set band_bottom [[[$block findInst u_bank2] getBBox] yMax]
set band_top [[[$block findInst u_bank0] getBBox] yMin]
set shared 0
set counts [dict create north 0 south 0]
dict for {inst xs} $pin_x {
  set reached [lsort -unique [dict get $sides $inst]]
  if {[llength $reached] == 1} {
    set side [lindex $reached 0]
  } else {
    set side [expr {[dict get $rank [lindex $xs 0]] % 2 == 0 ? "north" : "south"}]
    incr shared
  }
  dict incr counts $side
  lassign [dict get $strips $side] bottom top
  set box [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$box getDX] / 2}]
  set y [expr {min(max([$box yMin], $bottom), $top - [$box getDY])}]
  if {$x > [$collector_box xMin]} {
    # Spread the east copy over the band east of the collector, north or south half
    set x [expr {max($x, $east)}]
    set row [expr {([dict get $rank [lindex $xs 0]] / 2) % 8}]
    set half [expr {($band_top - $band_bottom) / 2}]
    set y [expr {int($band_bottom + ($side eq "north" ? $half : 0) + ($row + 0.5) * $half / 8)}]
  }
  set x [expr {min(max($x, $left), [$die_box xMax] - [$box getDX])}]
  $inst setLocation $x $y
}
puts "write bus: [dict size $pin_x] registers, inverters and buffers moved under their pins,\
  [dict get $counts north] in the north channel and [dict get $counts south] in the south, $shared of them on both branches"
