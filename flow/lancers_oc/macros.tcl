# Top level macro placement
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDefUnits]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
set channel $::env(TOP_CHANNEL)
set west_strip $::env(TOP_WEST_STRIP)

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# Snap pins to the tracks, stepping back inside the die where the snap pushed
# the macro over an edge.
proc place_fixed {inst x y orientation} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDefUnits]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {$attempt > 0} { $inst setPlacementStatus NONE }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box xMax] > [$die xMax]} {
      set x [expr {$x - 0.192}]
    } elseif {[$box yMax] > [$die yMax]} {
      set y [expr {$y - 0.192}]
    } else {
      break
    }
  }
  if {[$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 904 "[$inst getName] does not fit inside the die"
  }
  puts [format "placed %-24s %-7s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# Find the macros
set banks [instances_of rf_bank]
set collector [lindex [instances_of operand_collector] 0]
set monitor [lindex [instances_of droop_thermal_monitor] 0]
set staging [instances_of fakeregfile_64x64]
if {[llength $banks] != 4 || $collector eq "" || $monitor eq "" || [llength $staging] != 8} {
  utl::error FLW 901 "expected 4 banks, a collector, a monitor and 8 staging SRAMs"
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $collector] collector_width collector_height
lassign [master_size $monitor] monitor_width monitor_height
lassign [master_size [lindex $staging 0]] staging_width staging_height

# Place the banks in the corners
# Each bank keeps its SRAM row on the die's outer edge and its pins on the band.
set band_bottom [expr {$bank_height + $channel}]
set corners [dict create \
  u_bank0 [list $west_strip [expr {$die_height - $bank_height}] R0] \
  u_bank1 [list [expr {$die_width - $bank_width}] [expr {$die_height - $bank_height}] MY] \
  u_bank2 [list $west_strip 0.0 MX] \
  u_bank3 [list [expr {$die_width - $bank_width}] 0.0 R180]]
foreach bank $banks {
  set name [$bank getName]
  if {![dict exists $corners $name]} {
    utl::error FLW 902 "unexpected bank instance $name"
  }
  place_fixed $bank {*}[dict get $corners $name]
}

# Place the monitor at its specified spot
# Its origin sits on a multiple of the M4 pitch so that its pins lie on tracks, and on an M5 track in x.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_pitch
set m5_origin [expr {$m5_origin / double($micron)}]
set m5_pitch [expr {$m5_pitch / double($micron)}]
set monitor_x [expr {$m5_origin + round((0.35 * $die_width - $m5_origin) / $m5_pitch) * $m5_pitch}]
set monitor_y [expr {round(0.45 * $die_height / 0.048) * 0.048}]
place_macro -macro_name [$monitor getName] -location [list $monitor_x $monitor_y] -orientation R0 -exact
puts [format "placed %-24s R0      at %8.3f %8.3f" [$monitor getName] $monitor_x $monitor_y]

# Place the collector 2 um east of the monitor's halo
# The banks' read buses leave from the banks' corners nearest the die's centre, so the collector stands as far
# west as the monitor allows and their pins drop almost straight onto its north and south edges. The band east
# of it holds the alarm output and carries the dispatch bus that leaves its east edge.
set halo 4.0
set collector_x [expr {$monitor_x + $monitor_width + $halo + 2.0}]
place_fixed $collector $collector_x $band_bottom R0

# Place the staging SRAMs along the band's north edge
# Their pins face west, so each keeps a pin channel on that side, which the row halos of its two neighbours
# leave without cells. The row ends at the band's north edge, so that the channel above it stays free for the
# write bus's registers.
set pin_channel 5.0
set staging_pitch [expr {$staging_width + $pin_channel}]
set staging_x [expr {$monitor_x - 4.0 - 2.0 - [llength $staging] * $staging_pitch + $pin_channel}]
set staging_top [expr {$die_height - $bank_height - $channel}]
set staging_y [expr {$staging_top - $staging_height}]
set index 0
foreach sram $staging {
  place_fixed $sram [expr {$staging_x + $index * $staging_pitch}] $staging_y R0
  incr index
}

# Keep cells out of the monitor's halo
set halo_box [list [expr {$monitor_x - $halo}] [expr {$monitor_y - $halo}] \
  [expr {$monitor_x + $monitor_width + $halo}] [expr {$monitor_y + $monitor_height + $halo}]]
lassign [lmap value $halo_box {expr {int(round($value * $micron))}}] halo_left halo_bottom halo_right halo_top
odb::dbBlockage_create $block $halo_left $halo_bottom $halo_right $halo_top

# Cut the rows across the halo
# Tap and end cells would otherwise stand in the halo, on rails that the
# routing obstructions below cut off.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $halo_bottom || [$box yMin] >= $halo_top} continue
  if {[$box xMax] <= $halo_left || [$box xMin] >= $halo_right} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($halo_left - $row_left) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left $row_y $orientation HORIZONTAL $west_sites $site_width
  }
  set east_start [expr {$row_left + int(ceil(double($halo_right - $row_left) / $site_width)) * $site_width}]
  set east_sites [expr {($row_right - $east_start) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orientation HORIZONTAL $east_sites $site_width
  }
}

# Keep signal wires on M1 to M5 off the halo
# Only the monitor's own pin wires may enter, each on its pin's M4 track, through the halo's west side beside
# the pin column. Every other M4 track there is obstructed by a strip as narrow as a wire, so the pin wires keep
# the plain spacing to their neighbours, and no other wire fits between.
set m4 [[ord::get_db_tech] findLayer M4]
set pin_tracks {}
set pin_low 1e9
set pin_high -1e9
foreach term [$monitor getITerms] {
  if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
  set box [$term getBBox]
  lappend pin_tracks [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_low [expr {min($pin_low, [$box yMin])}]
  set pin_high [expr {max($pin_high, [$box yMax])}]
}
set corridor_low [expr {$pin_low - int(0.1 * $micron)}]
set corridor_high [expr {$pin_high + int(0.1 * $micron)}]
set body [$monitor getBBox]
foreach layer_name {M1 M2 M3 M4 M5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $halo_left $halo_bottom $halo_right [$body yMin]
  odb::dbObstruction_create $block $layer $halo_left [$body yMax] $halo_right $halo_top
  odb::dbObstruction_create $block $layer [$body xMax] [$body yMin] $halo_right [$body yMax]
  if {$layer_name eq "M4"} {
    odb::dbObstruction_create $block $layer $halo_left [$body yMin] [$body xMin] $corridor_low
    odb::dbObstruction_create $block $layer $halo_left $corridor_high [$body xMin] [$body yMax]
  } else {
    odb::dbObstruction_create $block $layer $halo_left [$body yMin] [$body xMin] [$body yMax]
  }
}

# Obstruct the other M4 tracks beside the pin column
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch
set strip_half [expr {[$m4 getWidth] / 2}]
set strips 0
set track [expr {$track_origin + int(ceil(double($corridor_low - $track_origin) / $track_pitch)) * $track_pitch}]
for {} {$track < $corridor_high} {incr track $track_pitch} {
  if {$track in $pin_tracks} continue
  odb::dbObstruction_create $block $m4 $halo_left [expr {$track - $strip_half}] [$body xMin] [expr {$track + $strip_half}]
  incr strips
}
puts "monitor keep-out: [llength $pin_tracks] pin tracks open on M4 across the west halo, $strips other tracks obstructed"
