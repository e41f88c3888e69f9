# Collector timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract the routed layout as sign-off does
# The extraction rules carry no via resistance, so the cuts take the platform's values (kilohms in setRC.tcl).
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line via kilohms} [regexp -all -inline -line {set_layer_rc -via (V\d) -resistance (\S+)} [read $channel]] {
  [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
close $channel
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Time the functional mode as sign-off does
# The flow's own SDC leaves the test controls free, so the committed constraints are read with them held.
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {label} {
  puts [format "eco %s: setup at slow %.1f ps, hold at fast %.1f ps, %d pins over the slew limit, utilization %.3f%%" \
    $label [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] [worst_hold] \
    [llength [slew_violators]] [eco_utilization]]
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

# Utilization as the floorplan check counts it
proc eco_utilization {} {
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

# Pins over the slew limit at either corner
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc net_slew_clean {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -net $net
  return [expr {![regexp {VIOLATED} [sta::redirect_string_end]]}]
}

eco_report "before"

# Margins
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slew_limit [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
set changed {}

# Setup shortfall below the margin, summed over the endpoints
proc setup_shortfall {margin} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set total [expr {$total + [get_property $path slack] - $margin}]
  }
  return $total
}

# Cells that keep an instance's function and footprint, so that its wires stay as routed
# The Vt flavours of a cell share its layout, and a delay cell or buffer may become a buffer of the same width.
proc same_footprint {master names} {
  set found {}
  set cell [[ord::get_db] findMaster $master]
  foreach name $names {
    set other [[ord::get_db] findMaster $name]
    if {$name ne $master && $other ne "NULL" && [$other getWidth] == [$cell getWidth] && [same_pins $cell $other]} {
      lappend found $name
    }
  }
  return $found
}

# The signal pins of two masters have the same names and the same shapes, so that the routed wires still reach
# them. A BUFx4f has the width of a BUFx5 but its output elsewhere, and that swap left one net open (run
# operand_collector-15).
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort -index 0 $shapes]
}

proc same_pins {cell other} {
  return [expr {[pin_shapes $cell] eq [pin_shapes $other]}]
}

# Faster cells: the SLVT twin, then SLVT buffers
proc faster {master} {
  set names {}
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> stem]} {
    lappend names ${stem}_ASAP7_75t_SL
  }
  if {[regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_} $master]} {
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
      lappend names ${size}_ASAP7_75t_SL
    }
  }
  return [same_footprint $master $names]
}

# Slower cells: the LVT and RVT twins
proc slower {master} {
  set names {}
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> stem]} {
    lappend names ${stem}_ASAP7_75t_L ${stem}_ASAP7_75t_R
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} {
    lappend names ${stem}_ASAP7_75t_R
  }
  return [same_footprint $master $names]
}

# Try a cell in place of an instance, and keep it only where the judge accepts
proc try_master {inst master judge} {
  global changed
  set old [get_property $inst ref_name]
  replace_cell $inst $master
  if {[uplevel #0 $judge]} {
    lappend changed [get_full_name $inst]
    return 1
  }
  replace_cell $inst $old
  return 0
}

# Cells on a path's data side, nearest the endpoint first
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cells [linsert $cells 0 [get_cells -of_objects $pin]]
  }
  return $cells
}

# Repair setup by stronger cells along the worst paths
# A change stays only if it lowers the shortfall under the margin over all endpoints, since the dispatch
# multiplexers share their select buffers, and if hold keeps its margin.
foreach round {1 2} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {![llength $paths]} {
    break
  }
  set cell_lists {}
  foreach path $paths {
    lappend cell_lists [path_cells $path]
  }
  foreach cells $cell_lists {
    foreach inst $cells {
      foreach master [faster [get_property $inst ref_name]] {
        set ::eco_before [setup_shortfall $setup_margin]
        set ::eco_hold [expr {min([worst_hold], $hold_margin)}]
        if {[try_master $inst $master {expr {[setup_shortfall $setup_margin] > $::eco_before + 0.1 &&
            [worst_hold] >= $::eco_hold}}]} {
          break
        }
      }
    }
  }
  eco_report "setup round $round"
}

# Repair slew by stronger drivers
# Each net over the limit less its margin gets the first stronger driver that brings it under, without a new
# setup shortfall or hold below its margin.
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

set_max_transition [expr {$slew_limit * $::env(ECO_MAX_SLEW_PS)}] [current_design]
set violators [slew_violators]
foreach name $violators {
  set pin [get_pins -quiet [exact $name]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[net_slew_clean $net]} {
    continue
  }
  set driver ""
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $candidate is_port]} {
      set driver [get_cells -of_objects $candidate]
    }
  }
  if {$driver eq ""} {
    puts "eco: slew at $name has no cell driver"
    continue
  }
  set ::eco_net $net
  set ::eco_before [setup_shortfall $setup_margin]
  set ::eco_hold [expr {min([worst_hold], $hold_margin)}]
  set fixed 0
  foreach master [faster [get_property $driver ref_name]] {
    if {[try_master $driver $master {expr {[net_slew_clean $::eco_net] &&
        [setup_shortfall $::setup_margin] >= $::eco_before - 0.1 && [worst_hold] >= $::eco_hold}}]} {
      set fixed 1
      break
    }
  }
  puts "eco: slew at $name, driver [get_full_name $driver] [get_property $driver ref_name] [expr {$fixed ? {repaired} : {left}}]"
}
eco_report "slew"

# Slow the reset for the test modes
# In shift and capture the tester drives rst_n with 0 ps of minimum delay, against the hop's 15 ps in the
# functional mode that the flow repaired, so each of its endpoints needs that much more hold here. The gates
# on its path take slower twins until it has.
set test_hold [expr {$::env(ECO_RESET_MIN_DELAY) + $hold_margin}]
set reset_paths {}
foreach path [find_timing_paths -from [get_ports rst_n] -path_delay min -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $test_hold] {
  lappend reset_paths [list [get_property $path endpoint] [path_cells $path]]
}
proc reset_hold {load} {
  return [get_property [lindex [find_timing_paths -from [get_ports rst_n] -to $load -path_delay min] 0] slack]
}
foreach entry $reset_paths {
  lassign $entry load cells
  foreach inst $cells {
    if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
        -filter "direction == input"]] > 1} {
      continue
    }
    foreach master [slower [get_property $inst ref_name]] {
      set ::eco_load $load
      set ::eco_before [reset_hold $load]
      set ::eco_setup [setup_shortfall $setup_margin]
      set ::eco_hold [expr {min([worst_hold], $hold_margin)}]
      try_master $inst $master {expr {[reset_hold $::eco_load] > $::eco_before &&
        [setup_shortfall $::setup_margin] >= $::eco_setup - 0.1 && [worst_hold] >= $::eco_hold}}
    }
    if {[reset_hold $load] >= $test_hold} {
      break
    }
  }
  puts [format "eco: reset hold at %s %.1f ps for the test modes, setup %.1f ps" [get_full_name $load] \
    [expr {[reset_hold $load] - $::env(ECO_RESET_MIN_DELAY)}] [get_property $load slack_max]]
}

eco_report "after"

# Write the changed cells into a fresh copy of the routed database
# Every change keeps its cell's footprint and pins, so no wire moves. Extraction rewrites the wires of this
# session's database, and streamed from it the GDS lost three M2 segments, so its wires are not written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ECO_INPUT_ODB)
set routed_block [[$routed getChip] getBlock]
# The timer's names carry bare brackets, the database's escaped ones.
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
foreach name [lsort -unique $changed] {
  set inst [eco_find_inst $block $name]
  [eco_find_inst $routed_block $name] swapMaster [$routed findMaster [[$inst getMaster] getName]]
}
puts "eco: [llength [lsort -unique $changed]] cells changed"
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
