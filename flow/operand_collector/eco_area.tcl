# Collector area plan: smaller buffers where timing allows

source [file dirname [file dirname [info script]]]/common/eco_extract.tcl

# Utilization as the floorplan check counts it
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

proc report_state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [regexp -all {VIOLATED} [sta::redirect_string_end]]
  puts [format "eco area %s: setup at slow %.1f ps, hold at fast %.1f ps, %d slew or capacitance violators, utilization %.3f%%" \
    $label $setup $hold $violators [utilization]]
  return [list $setup $hold $violators]
}
set before [report_state before]

# Pick the large data buffers with room on both sides
# A buffer steps down to the next smaller drive of its own threshold voltage where its output has at least
# ECO_AREA_SETUP ps of setup at the slow corner and ECO_AREA_HOLD ps of hold at the fast one. Clock buffers,
# the clock tree's dummy loads and untimed nets (the scan enable's tree in this mode) keep their cells, and so
# do the cells on the ports' first and last stages, which the timing views characterize.
set smaller {BUFx24 BUFx12f BUFx16f BUFx8 BUFx12f BUFx6f BUFx10 BUFx5 BUFx8 BUFx4f BUFx6f BUFx3}
set setup_floor $::env(ECO_AREA_SETUP)
set hold_floor $::env(ECO_AREA_HOLD)
set slew_ceiling $::env(ECO_AREA_MAX_SLEW)
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx\w+)_ASAP7_75t_(L|R|SL)$} $master -> stem vt] || ![dict exists $smaller $stem]} {
    continue
  }
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {[[$output getNet] getSigType] eq "CLOCK" || [[$output getNet] getBTerms] ne "" || [[$input getNet] getBTerms] ne ""} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup > 1e6 || $hold > 1e6 || \
      $setup < $setup_floor || $hold < $hold_floor} {
    continue
  }
  set new [dict get $smaller $stem]_ASAP7_75t_$vt
  if {[[ord::get_db] findMaster $new] eq "NULL"} {
    continue
  }
  lappend candidates [list [$inst getName] $master $new]
}
puts "eco area: [llength $candidates] buffers can step down"

# Swap them all, then give back each one that lost its margins or drives a slow edge
set kept {}
foreach candidate $candidates {
  lassign $candidate name old new
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $new]
}
foreach candidate $candidates {
  lassign $candidate name old new
  set pin [get_pins $name/Y]
  if {[get_property $pin slack_max] < $setup_floor / 2 || [get_property $pin slack_min] < $hold_floor / 2 || \
      [get_property $pin slew_max] > $slew_ceiling} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $old]
  } else {
    lappend kept $candidate
  }
}
puts "eco area: [llength $kept] buffers keep the smaller cell"
set after [report_state planned]

# Refuse a plan that loses slack or adds violators
if {[lindex $after 0] < [lindex $before 0] || [lindex $after 1] < [lindex $before 1] || [lindex $after 2] > [lindex $before 2]} {
  error "eco area: the plan loses timing ($before before, $after after)"
}

# Write the plan
set channel [open $::env(ECO_PLAN) w]
foreach candidate $kept {
  puts $channel "eco_resize $candidate"
}
close $channel
puts "eco area: [llength $kept] changes planned"
