# Collector ECO timing and buffer plan

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract the routed layout as sign-off does
# The extraction rules carry no via resistance, so the cuts take the platform's values (kilohms in setRC.tcl).
# Extraction rewrites this session's wires, so this session writes no database.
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

# Time the functional mode as sign-off does
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Pins over a slew limit at either corner
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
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

# Utilization as the floorplan check counts it
proc eco_utilization {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Report the figures
set max_slew $::env(ECO_MAX_SLEW_PS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set worst_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set near [llength [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $setup_margin]]
set over [llength [slew_violators $max_slew]]
puts [format "eco %s: setup at slow %.1f ps (%d endpoints under %g ps), hold at fast %.1f ps, %d pins over %g ps, utilization %.3f%%" \
  $::env(ECO_LABEL) $worst_setup $near $setup_margin $worst_hold $over $max_slew [eco_utilization]]
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -violators

if {![info exists ::env(ECO_PLAN)]} {
  return
}

# Loads over the slew limit less its margin, by net
# A driver with no stronger cell of its footprint, or a long net, loses its far loads to a new buffer.
# Names are compared without the escapes that the database keeps before brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set far_loads [dict create]
set slew_limit [expr {(1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) * $max_slew}]
foreach name [slew_violators $slew_limit] {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    if {[get_property $port direction] eq "output"} {
      dict lappend far_loads [[[$block findBTerm $name] getNet] getName] [plain $name]
    }
  } elseif {[get_property [sta::find_pin $name] direction] eq "input"} {
    dict lappend far_loads [get_full_name [get_nets -of_objects [sta::find_pin $name]]] [plain $name]
  }
}

# Loads at the end of each setup path's longest wire
# On the dispatch paths under the margin this is a select buffer's net, whose loads spread over 40 um.
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $setup_margin] {
  set longest 0.0
  set load ""
  set driven ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$driven ne "" && $arrival - $driven > $longest} {
      set longest [expr {$arrival - $driven}]
      set load $pin
    }
    set driven [expr {[get_property $pin is_port] || [get_property $pin direction] ne "output" ? "" : $arrival}]
  }
  if {$load ne ""} {
    dict lappend far_loads [get_full_name [get_nets -of_objects $load]] [plain [get_full_name $load]]
  }
}

# Centre of a box in microns
proc center {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Split each net between its driver and a buffer among the far loads
# The loads fall into two groups about two centres, one started at the median of the selected loads and the
# other at the median of the rest. The selected loads' group goes to a buffer at its median, or halfway along
# the net if it holds a single load.
set plan [open $::env(ECO_PLAN) w]
set index 0
dict for {net_name seeds} $far_loads {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [plain $net_name]]
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getName /] [center [[$iterm getInst] getBBox]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list [$bterm getName] [center [$bterm getBBox]]]
    }
  }
  if {$driver eq "" || [$net getSigType] ne "SIGNAL"} {
    puts "eco: $net_name has no cell driver, left"
    continue
  }
  set source [center [[$driver getInst] getBBox]]
  set groups {{} {}}
  foreach load $loads {
    set side [expr {[lsearch -exact $seeds [plain [lindex $load 0]]] >= 0 ? 0 : 1}]
    lset groups $side [concat [lindex $groups $side] [list $load]]
  }
  if {![llength [lindex $groups 0]]} {
    error "eco: no selected load of $net_name is on it"
  }
  foreach pass {1 2 3 4 5 6} {
    set centers {}
    foreach group $groups {
      set xs {}
      set ys {}
      foreach load $group {
        lappend xs [lindex $load 1 0]
        lappend ys [lindex $load 1 1]
      }
      lappend centers [expr {[llength $group] ? [list [median $xs] [median $ys]] : [list 1e9 1e9]}]
    }
    set groups {{} {}}
    foreach load $loads {
      set side [expr {[distance [lindex $load 1] [lindex $centers 0]] <= [distance [lindex $load 1] [lindex $centers 1]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $load]]
    }
  }
  set group {}
  set xs {}
  set ys {}
  foreach load [lindex $groups 0] {
    lappend group [lindex $load 0]
    lappend xs [lindex $load 1 0]
    lappend ys [lindex $load 1 1]
  }
  set center [list [median $xs] [median $ys]]
  if {[llength $group] == 1} {
    set center [list [expr {([lindex $source 0] + [lindex $center 0]) / 2.0}] \
      [expr {([lindex $source 1] + [lindex $center 1]) / 2.0}]]
  }
  puts [format "eco: %s from %s (%s), %d of %d loads to a buffer at (%.1f, %.1f)" $net_name [$driver getName /] \
    [[[$driver getInst] getMaster] getName] [llength $group] [llength $loads] {*}$center]
  puts $plan [list eco_buffer eco_far_buffer_$index [$net getName] {*}$center $group]
  incr index
}
close $plan
