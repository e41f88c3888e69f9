# Resize ECO plan on a routed level
# Larger cells of the same function for the paths whose setup at the slow corner lies under a margin, where
# the same-footprint swaps of the first ECO (flow/operand_collector/eco.tcl) are spent. The plan is timed on
# the extracted layout, as sign-off times it; extraction rewrites this session's wires, so this session writes
# only the plan (ECO_PLAN), and flow/common/eco_resize.tcl places and routes it in a session of its own.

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
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Time the functional mode as sign-off does, with the test controls held
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

# Setup shortfall under the margin, summed over the endpoints (0 or less; larger is better)
proc setup_shortfall {margin} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set total [expr {$total + [get_property $path slack] - $margin}]
  }
  return $total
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

# Larger cells of the same function: the same name stem with a larger drive, in the same or the SLVT flavour,
# narrowest first, and none that the flow may not use
proc larger {master_name} {
  if {![regexp {^(.+)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(L|R|SL)$} $master_name -> stem size fast vt]} {
    return {}
  }
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(L|R|SL)$} $name -> other_stem other_size other_fast other_vt]} {
        continue
      }
      if {$other_stem ne $stem || [$master getWidth] <= $width || $other_vt ni [list $vt SL]} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend found [list [$master getWidth] $name]
      }
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

set margin $::env(ECO_SETUP_MARGIN)
set hold_floor [expr {min([worst_hold], $::env(HOLD_SLACK_MARGIN))}]
puts [format "eco plan before: setup at slow %.1f ps, shortfall under %s ps %.1f ps, hold at fast %.1f ps" \
  [worst_setup] $margin [setup_shortfall $margin] [worst_hold]]

# Try each larger cell along the worst paths, nearest the endpoint first
# A cell stays only where it lowers the shortfall over all endpoints and hold keeps its floor.
set plan {}
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
  lappend endpoints [get_property $path endpoint]
}
foreach endpoint $endpoints {
  set path [find_timing_paths -path_delay max -to $endpoint]
  if {[get_property $path slack] >= $margin} {
    continue
  }
  foreach inst [path_cells $path] {
    set old [get_property $inst ref_name]
    foreach master [larger $old] {
      set before [setup_shortfall $margin]
      replace_cell $inst $master
      if {[setup_shortfall $margin] > $before + 0.1 && [worst_hold] >= $hold_floor} {
        lappend plan [list [get_full_name $inst] $old $master]
        puts "eco plan: [get_full_name $inst] $old -> $master"
        break
      }
      replace_cell $inst $old
    }
    if {[get_property [find_timing_paths -path_delay max -to $endpoint] slack] >= $margin} {
      break
    }
  }
}
puts [format "eco plan after: setup at slow %.1f ps, shortfall under %s ps %.1f ps, hold at fast %.1f ps, %d cells" \
  [worst_setup] $margin [setup_shortfall $margin] [worst_hold] [llength $plan]]

set channel [open $::env(ECO_PLAN) w]
puts $channel "# Resize ECO plan, written by flow/common/eco_resize_plan.tcl"
foreach entry $plan {
  puts $channel "eco_resize [list [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2]"
}
close $channel
