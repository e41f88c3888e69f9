# Collector ECO timing and plan, second round

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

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

# Clock arrival at a pin, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $arrivals]} {
    error "eco: no clock arrives at [get_full_name $pin]"
  }
  return [expr {[dict get $arrivals [lindex [dict keys $arrivals] 0] $corner] * 1e12}]
}

# A timer name as a pattern that matches it alone
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# The dispatch control flops, which the port-skew rule holds to the registers' mean clock arrival
set controls [get_cells {u_dispatch.valid_inverted* u_dispatch.half_inverted* u_dispatch.id_inverted*}]
if {[llength $controls] != 8} {
  error "eco: [llength $controls] dispatch control flops found, 8 expected"
}

# Farthest arrival of the control flops from the mean, at each corner
proc control_offset {corner} {
  set mean [mean_clock_arrival clk $corner]
  set worst 0.0
  foreach inst $::controls {
    set offset [expr {[clock_arrival [get_pins [exact [get_full_name $inst]]/CLK] $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return [list $worst $mean]
}

proc control_skew {} {
  set skews {}
  foreach corner {slow fast} {
    lassign [control_offset $corner] worst mean
    lappend skews [format "%s %+.1f ps from the mean %.1f ps" $corner $worst $mean]
  }
  return [join $skews {, }]
}

# Report the figures
set max_slew $::env(ECO_MAX_SLEW_PS)
set setup_margin $::env(ECO_SETUP_MARGIN)
proc eco_report {label} {
  set worst_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set near [llength [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::setup_margin]]
  set failing [llength [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max 0]]
  set over [llength [slew_violators $::max_slew]]
  puts [format "eco %s: setup at slow %.1f ps (%d endpoints under %g ps), hold at fast %.1f ps (%d endpoints under 0), %d pins over %g ps, controls %s, utilization %.3f%%" \
    $label $worst_setup $near $::setup_margin $worst_hold $failing $over $::max_slew [control_skew] [eco_utilization]]
}
eco_report $::env(ECO_LABEL)
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -violators

# A check of a result ends here
# The flow sources this script at the top level, where only exit ends it.
if {![info exists ::env(ECO_PLAN)]} {
  exit
}

# The plan holds database names, whose brackets are escaped
set plan {}
proc db_inst {inst} {
  return [sta::sta_to_db_inst $inst]
}

proc center {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Place of a timer pin or port in microns
proc pin_place {pin} {
  if {[get_property $pin is_port]} {
    return [center [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]]
  }
  return [center [[db_inst [get_cells -of_objects $pin]] getBBox]]
}

proc db_pin_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return "[[db_inst [get_cells -of_objects $pin]] getName]/[get_property $pin lib_pin_name]"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Wire estimate of a new or changed net
# The route takes the wires of every net whose pins change and routes it again, so such a net is timed on a
# tree over its pins' places, each pin joined to the nearest pin already on the tree, and not on the extracted
# wire that it loses. The driver's side of a split net counts as changed, with the wire to the new buffer. A
# net's resistance and capacitance per micron come from its own extracted wire before the change, the
# capacitance from its wire's total and the resistance from the Elmore delay to its farthest load, and a new
# net takes those of the net it was split from. A net shorter than 10 um, or one without an extracted wire,
# takes 48 ohms and 0.31 fF a micron, and a load pin counts 1 fF. ECO_WIRE_DERATE scales both values. A
# derate of 1.2 slowed the reset's 107 ps trunk so far that 1,400 endpoints fell under the margin before any
# change, so the margin, not the derate, covers new wires that route worse than their estimate (the wire from
# eco_far_buffer_8 to the output buffer of dsp_data[1035] read 81 ohms a micron against 50 before it).
# A net whose tree grows past its length when it was calibrated, and every new net, takes at least the 48 ohms
# a micron of the default, since the route gives new wire the tracks that are left, often on M2 and M3.
# Calibrated on the 20 ohms a micron of its old wire on the upper layers, the input net of eco_far_buffer_15 on
# the clean build's fourth round read a 37 ps Elmore delay over 125 um, and its routed wire made the buffer's
# stage 93 ps slower than planned (setup +39.2 ps planned, -52.3 ps routed; run operand_collector-22).
set wire_derate $::env(ECO_WIRE_DERATE)
set wire_calibration [dict create]

# Tree over a net's pins, each joined to the nearest pin already on it, from the driver
# An input port's net has a tree only once a buffer beside the port is planned on it (port_nets).
set port_nets {}
proc net_tree {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" && [lsearch -exact $::port_nets [get_full_name $net]] >= 0} {
    set driver [sta::get_port_pin [get_ports -of_objects $net -filter "direction == input"]]
  }
  if {$driver eq ""} {
    return {}
  }
  set pins [list $driver]
  set places [list [pin_place $driver]]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend pins $load
    lappend places [pin_place $load]
  }
  set count [llength $pins]
  set reach [list 0.0]
  set parent [list 0]
  for {set index 1} {$index < $count} {incr index} {
    lappend reach [distance [lindex $places 0] [lindex $places $index]]
    lappend parent 0
  }
  set order {}
  set open {}
  for {set index 1} {$index < $count} {incr index} {
    lappend open $index
  }
  while {[llength $open]} {
    set next [lindex $open 0]
    foreach index $open {
      if {[lindex $reach $index] < [lindex $reach $next]} {
        set next $index
      }
    }
    lappend order $next
    set open [lsearch -all -inline -not -exact $open $next]
    foreach index $open {
      set length [distance [lindex $places $next] [lindex $places $index]]
      if {$length < [lindex $reach $index]} {
        lset reach $index $length
        lset parent $index $next
      }
    }
  }
  return [list $pins $order $parent $reach]
}

# Half the perimeter of a net's pins' box, which no tree over them undercuts
proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lassign [pin_place $pin] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_length {net} {
  set tree [net_tree $net]
  if {![llength $tree]} {
    return 0.0
  }
  lassign $tree pins order parent reach
  set total 0.0
  foreach index $order {
    set total [expr {$total + [lindex $reach $index]}]
  }
  return $total
}

# Delays of a tree for given resistance and capacitance per micron, with its total and longest path
proc tree_delays {tree wire_r wire_c} {
  lassign $tree pins order parent reach

  # Sum the capacitance below each pin, leaves first
  set below [lrepeat [llength $pins] 1.0]
  lset below 0 0.0
  foreach index [lreverse $order] {
    lset below $index [expr {[lindex $below $index] + $wire_c * [lindex $reach $index]}]
    set up [lindex $parent $index]
    lset below $up [expr {[lindex $below $up] + [lindex $below $index]}]
  }

  # Add the delays down the tree, root first
  set delay [lrepeat [llength $pins] 0.0]
  set path [lrepeat [llength $pins] 0.0]
  set longest 0.0
  set total 0.0
  foreach index $order {
    set length [lindex $reach $index]
    set up [lindex $parent $index]
    lset delay $index [expr {[lindex $delay $up] + $wire_r * $length * ([lindex $below $index] - $wire_c * $length / 2.0)}]
    lset path $index [expr {[lindex $path $up] + $length}]
    set longest [expr {max($longest, [lindex $path $index])}]
    set total [expr {$total + $length}]
  }
  return [list $delay $total $longest]
}

# Measure a net's resistance and capacitance per micron on its extracted wire, once, before it changes
proc calibrate_net {net} {
  set name [get_full_name $net]
  if {[dict exists $::wire_calibration $name]} {
    return
  }
  set tree [net_tree $net]
  if {![llength $tree]} {
    return
  }
  lassign $tree pins order parent reach
  lassign [tree_delays $tree 1.0 0.0] - length
  set cap [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e15}]
  if {$length < 10.0 || $cap <= 0.0} {
    return
  }
  set wire_c [expr {$cap / $length}]
  set delays [lindex [tree_delays $tree 1.0 $wire_c] 0]
  set far [lindex $order 0]
  foreach index $order {
    if {[lindex $delays $index] > [lindex $delays $far]} {
      set far $index
    }
  }
  set elmore [expr {[sta::find_elmore [lindex $pins 0] [lindex $pins $far] rise max] * 1e12}]
  if {$elmore <= 0.0} {
    return
  }
  dict set ::wire_calibration $name [list [expr {$elmore / [lindex $delays $far]}] $wire_c $length]
}

proc estimate_net {net} {
  set tree [net_tree $net]
  if {![llength $tree]} {
    return
  }
  set name [get_full_name $net]
  lassign {0.0485 0.31} wire_r wire_c
  set calibrated_length 0.0
  if {[dict exists $::wire_calibration $name]} {
    lassign [dict get $::wire_calibration $name] wire_r wire_c calibrated_length
  }
  if {[net_length $net] > $calibrated_length + 1.0} {
    set wire_r [expr {max($wire_r, 0.0485)}]
  }
  set wire_r [expr {$wire_r * $::wire_derate}]
  set wire_c [expr {$wire_c * $::wire_derate}]
  lassign [tree_delays $tree $wire_r $wire_c] delay total longest
  set pins [lindex $tree 0]
  set driver [lindex $pins 0]
  set cap [expr {$wire_c * $total}]
  sta::set_pi_model $driver [expr {$cap / 6.0}] [expr {0.48 * $wire_r * $longest}] [expr {$cap * 5.0 / 6.0}]
  foreach index [lindex $tree 1] {
    sta::set_elmore $driver [lindex $pins $index] [lindex $delay $index]
  }
}

# Signal nets on a cell's pins
proc cell_nets {inst} {
  set nets {}
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Setup shortfall below the margin, summed over the endpoints
proc setup_shortfall {} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::setup_margin] {
    set total [expr {$total + [get_property $path slack] - $::setup_margin}]
  }
  return $total
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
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

# Masters of one function in every size and threshold voltage
# A name splits into its function, its size and its threshold voltage (NAND2x1p5_ASAP7_75t_SL: NAND2, 1p5, SL).
# Cells barred from the route stages are left out.
proc cell_size {name} {
  if {![regexp {^(.*)x(\d*)p?(\d*)(f?)_ASAP7_75t_(L|R|SL)$} $name -> stem whole fraction fast vt]} {
    return {}
  }
  return [list $stem [expr {[scan "0[set whole]" %d] + ($fraction eq "" ? 0.0 : "0.$fraction")}] $fast $vt]
}

set masters_of [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set size [cell_size $name]
    if {!$barred && [llength $size] && ![$master isSequential]} {
      dict lappend masters_of [lindex $size 0] $name
    }
  }
}

# Larger or faster cells of an instance's function, SLVT, smallest first
proc larger {name} {
  lassign [cell_size $name] stem size fast vt
  if {$stem eq "" || $stem in {HB1 HB2 HB3 HB4 TIEHI TIELO} || ![dict exists $::masters_of $stem]} {
    return {}
  }
  set found {}
  foreach other [dict get $::masters_of $stem] {
    lassign [cell_size $other] - other_size other_fast other_vt
    if {$other ne $name && $other_vt eq "SL" && $other_size >= $size} {
      lappend found [list $other_size $other]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# Slower buffers for a hold path: the RVT twin of a buffer, then the delay cells from the next slower up
proc slower {name} {
  lassign [cell_size $name] stem size fast vt
  set found {}
  if {$stem eq "BUF" && $vt ne "R"} {
    lappend found [regsub {_(L|SL)$} $name _R]
  }
  set rank [lsearch -exact {BUF HB1 HB2 HB3} $stem]
  if {$rank >= 0} {
    foreach other [lrange {HB1 HB2 HB3 HB4} $rank end] {
      lappend found ${other}xp67_ASAP7_75t_R
    }
  }
  return $found
}

# Try each master in place of an instance and keep the best that the judge accepts
# The judge returns a score, higher is better, or an empty string to refuse. A cell on a net longer than
# ECO_RESIZE_MAX_WIRE keeps its size, since a larger driver's nets are routed again and came back slower than
# their extracted wires (the reset into the dispatch pairs, -40.6 ps after the eco3 route). The nets of a cell
# that takes a new master are timed on the estimate from then on.
proc try_masters {inst masters judge} {
  foreach net [cell_nets $inst] {
    if {[net_span $net] > $::env(ECO_RESIZE_MAX_WIRE) || [net_length $net] > $::env(ECO_RESIZE_MAX_WIRE)} {
      return 0
    }
    calibrate_net $net
  }
  set old [get_property $inst ref_name]
  set best ""
  set best_score [uplevel #0 $judge]
  if {$best_score eq ""} {
    set best_score -1e30
  }
  foreach master $masters {
    replace_cell $inst $master
    set score [uplevel #0 $judge]
    if {$score ne "" && $score > $best_score + 0.1} {
      set best $master
      set best_score $score
    }
  }
  replace_cell $inst [expr {$best eq "" ? $old : $best}]
  if {$best ne ""} {
    foreach net [cell_nets $inst] {
      estimate_net $net
    }
    set db [db_inst $inst]
    lappend ::plan [list eco_resize [$db getName] $old $best]
    puts "eco: [$db getName] $old -> $best"
  }
  return [expr {$best ne ""}]
}

# Repair setup by larger cells along the worst paths
# A change stays only if it lowers the shortfall under the margin over all endpoints, since the dispatch
# multiplexers share their select buffers, and if hold keeps its margin.
set hold_margin $::env(ECO_HOLD_MARGIN)
set resized {}
foreach round {1 2} {
  set cell_lists {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend cell_lists [path_cells $path]
  }
  foreach cells $cell_lists {
    foreach inst $cells {
      set name [get_full_name $inst]
      if {[lsearch -exact $resized $name] >= 0} {
        continue
      }
      set ::eco_hold [expr {min([worst_hold], $hold_margin)}]
      if {[try_masters $inst [larger [get_property $inst ref_name]] {
          expr {[worst_hold] >= $::eco_hold ? [setup_shortfall] : ""}}]} {
        lappend resized $name
      }
    }
  }
  eco_report "setup round $round"
}

# Repair slew by larger drivers
# Each net over the limit less its margin takes the driver that leaves it with the fewest pins over, without a
# new setup shortfall or hold below its margin.
proc net_slew_over {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -net $net
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

set slew_limit [expr {(1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) * $max_slew}]
set far_loads [dict create]
foreach name [slew_violators $slew_limit] {
  set pin [get_pins -quiet [exact $name]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[dict exists $far_loads $net] || ![net_slew_over $net]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || [get_property $driver is_port]} {
    puts "eco: slew at $name has no cell driver"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set ::eco_net $net
  set ::eco_shortfall [setup_shortfall]
  set ::eco_hold [expr {min([worst_hold], $hold_margin)}]
  try_masters $inst [larger [get_property $inst ref_name]] {
    expr {[setup_shortfall] >= $::eco_shortfall - 0.1 && [worst_hold] >= $::eco_hold ? -[net_slew_over $::eco_net] : ""}}
  if {[net_slew_over $net]} {
    set over [slew_violators $slew_limit]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[lsearch -exact $over [get_full_name $load]] >= 0} {
        dict lappend far_loads $net $load
      }
    }
  }
}
set slew_nets [dict keys $far_loads]
eco_report "slew"

# Loads at the end of each setup path's longest wire and of its slowest stage, added to a dictionary of far
# loads by net
# On the dispatch outputs the longest wire runs from the register's buffer to the output buffer, 90 um along
# the south edge. A stage runs from a driver's input to the next cell's input, so that a weak buffer with many
# loads, as on the reset into dispatch pairs 3 and 4, counts with its wire.
proc longest_wire_loads {far_loads} {
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::setup_margin] {
    set longest 0.0
    set slowest 0.0
    set loads {}
    set wire_load ""
    set stage_load ""
    set driven ""
    set entered ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set driven $arrival
        continue
      }
      if {$driven ne "" && $arrival - $driven > $longest} {
        set longest [expr {$arrival - $driven}]
        set wire_load $pin
      }
      if {$driven ne "" && $entered ne "" && $arrival - $entered > $slowest} {
        set slowest [expr {$arrival - $entered}]
        set stage_load $pin
      }
      set driven ""
      set entered $arrival
    }
    if {$wire_load ne "" && $longest > 20.0} {
      lappend loads $wire_load
    }
    if {$stage_load ne "" && $slowest > 60.0} {
      lappend loads $stage_load
    }
    foreach load $loads {
      set net [get_nets -of_objects $load]
      if {![dict exists $far_loads $net] || [lsearch -exact [dict get $far_loads $net] $load] < 0} {
        dict lappend far_loads $net $load
      }
    }
  }
  return $far_loads
}

# Insert a buffer between a net and some of its loads, here and in the plan
# Loads may sit on another net, as the control flops do: they move to the buffer's net, and its input joins the
# given net. The edits go through the database, which the timer follows.
proc db_iterm {pin} {
  return [[db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
}

# First name of a stem that no cell of the layout has yet
proc free_name {stem} {
  for {set index 0} {[$::block findInst ${stem}_$index] ne "NULL"} {incr index} {
  }
  return ${stem}_$index
}

# Timer net of a database net
proc sta_net {db_net} {
  return [get_nets [exact [string map {\\ {}} [$db_net getName]]]]
}

proc plan_buffer {name master net x y loads} {
  global block dbu
  calibrate_net $net
  set db_net [sta::sta_to_db_net $net]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($y * $dbu) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set other [odb::dbNet_create $block ${name}_net]
  $other setSigType [$db_net getSigType]
  set db_loads {}
  set origins {}
  set left {}
  foreach load $loads {
    set iterm [db_iterm $load]
    set old [$iterm getNet]
    if {$old ne $db_net && [lsearch -exact $left $old] < 0} {
      calibrate_net [sta_net $old]
      lappend left $old
    }
    lappend origins $iterm $old
    lappend db_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $other
  }
  dict set ::buffer_origins $name [list $origins $left $net]
  [$inst findITerm A] connect $db_net
  [$inst findITerm Y] connect $other
  set net_name [get_full_name $net]
  if {[dict exists $::wire_calibration $net_name]} {
    dict set ::wire_calibration ${name}_net [lreplace [dict get $::wire_calibration $net_name] 2 2 0.0]
  }
  estimate_net [get_nets ${name}_net]
  estimate_net $net
  foreach old $left {
    estimate_net [sta_net $old]
  }
  lappend ::plan [list eco_buffer $name $master [$db_net getName] $x $y $db_loads]
  puts [format "eco: %s (%s) at (%.1f, %.1f) takes %d loads of %s" $name $master $x $y [llength $loads] \
    [get_full_name $net]]
}

# Take the last planned buffer out again, its loads back on the nets they came from
proc remove_buffer {name} {
  global block
  set inst [$block findInst $name]
  set other [$block findNet ${name}_net]
  lassign [dict get $::buffer_origins $name] origins left net
  foreach {iterm old} $origins {
    $iterm disconnect
    $iterm connect $old
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $other
  set ::plan [lrange $::plan 0 end-1]
  estimate_net $net
  foreach old $left {
    estimate_net [sta_net $old]
  }
}

# Buffer each input port's net that is over the slew limit beside its port
# A port buffer can stand far from its port, and the port then drives the whole wire with the driving cell that
# the constraints give it (input616 of rd_data[1538], 96 um from its port, 561 ps at the sign-off of the area
# round). A repeater halfway between the port and its loads takes the loads, since a buffer beside the port
# still drove the whole wire over the limit. It is the smallest that clears the slew without a new setup
# shortfall. Hold is left to the repair below, since the faster edge takes hold from the port's flops. Only rounds
# that set ECO_PORT_BUFFERS take this step.
set port_buffers [expr {[info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS)}]
foreach name [expr {$port_buffers ? [slew_violators $slew_limit] : {}}] {
  set pin [get_pins -quiet [exact $name]]
  if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_port]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set port ""
  foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port $bterm
    }
  }
  if {$port eq "" || ![net_slew_over $net]} {
    continue
  }
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $load is_port]} {
      lappend loads $load
    }
  }
  lassign [center [$port getBBox]] port_x port_y
  set xs [lmap load $loads {lindex [pin_place $load] 0}]
  set ys [lmap load $loads {lindex [pin_place $load] 1}]
  set x [expr {($port_x + [median $xs]) / 2.0}]
  set y [expr {($port_y + [median $ys]) / 2.0}]
  set buffer [free_name eco_port_buffer]
  lappend port_nets [get_full_name $net]
  calibrate_net $net
  set shortfall [setup_shortfall]
  set kept ""
  foreach master {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
    plan_buffer $buffer $master $net $x $y $loads
    set over [expr {[net_slew_over $net] + [net_slew_over [get_nets ${buffer}_net]]}]
    puts [format "eco: %s with %s: %d pins over the slew limit, setup shortfall %.1f ps, hold %.1f ps" \
      $buffer $master $over [setup_shortfall] [worst_hold]]
    if {!$over && [setup_shortfall] >= $shortfall - 0.1} {
      set kept $master
      break
    }
    remove_buffer $buffer
  }
  if {$kept eq ""} {
    puts "eco: $name on port [$port getName] left, no buffer clears its slew"
  } else {
    puts "eco: $buffer ($kept) between port [$port getName] and its loads"
  }
}
if {$port_buffers} {
  eco_report "port nets"
}

# Split each net between its driver and a buffer among the far loads
# The loads fall into two groups about two centres, one started at the median of the selected loads and the
# other at the median of the rest. The selected loads' group goes to a buffer at its median, or halfway along
# the net if it holds a single load. The buffer is the smallest that leaves the fewest pins over the slew limit
# less its margin and then the lowest setup shortfall, and a net without a slew miss takes it only if it
# lowers the shortfall. The buffer's input joins the net itself or the net before one or two buffers that
# drive it, whichever leaves the lowest shortfall, so that far loads behind a chain of buffers, as the reset's
# loads in dispatch pairs 3 and 4 are, may skip its last stages. Later rounds split the longest wires of the
# paths still under the margin, so that a long net takes a repeater on each side of the first.
set_max_transition $slew_limit [current_design]
set far_loads [longest_wire_loads $far_loads]
for {set round 1} {$round <= 3 && [dict size $far_loads]} {incr round} {
  dict for {net seeds} $far_loads {
    set net_name [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [get_property $driver is_port]} {
      puts "eco: $net_name has no cell driver, left"
      continue
    }
    set source [pin_place $driver]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list $load [pin_place $load]]
    }
    set groups {{} {}}
    foreach load $loads {
      set side [expr {[lsearch -exact $seeds [lindex $load 0]] >= 0 ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $load]]
    }
    foreach pass {1 2 3 4 5 6} {
      set centers {}
      foreach group $groups {
        set xs [lmap load $group {lindex $load 1 0}]
        set ys [lmap load $group {lindex $load 1 1}]
        lappend centers [expr {[llength $group] ? [list [median $xs] [median $ys]] : [list 1e9 1e9]}]
      }
      set groups {{} {}}
      foreach load $loads {
        set side [expr {[distance [lindex $load 1] [lindex $centers 0]] <= [distance [lindex $load 1] [lindex $centers 1]] ? 0 : 1}]
        lset groups $side [concat [lindex $groups $side] [list $load]]
      }
    }
    set group [lmap load [lindex $groups 0] {lindex $load 0}]
    set center [list [median [lmap load [lindex $groups 0] {lindex $load 1 0}]] \
      [median [lmap load [lindex $groups 0] {lindex $load 1 1}]]]
    if {[llength $group] == 1} {
      set center [list [expr {([lindex $source 0] + [lindex $center 0]) / 2.0}] \
        [expr {([lindex $source 1] + [lindex $center 1]) / 2.0}]]
    }
    set name [free_name eco_far_buffer]
    calibrate_net $net
    estimate_net $net
    set before [setup_shortfall]
    set slew_net [expr {[lsearch -exact $slew_nets $net] >= 0}]

    # Take the input from the net itself or from up to two buffers before it
    # A port's own net is left out, so that each input port still drives its port buffer alone.
    set inputs [list $net]
    set upstream $net
    foreach level {1 2} {
      set upstream_driver [get_pins -quiet -of_objects $upstream -filter "direction == output"]
      if {$upstream_driver eq "" || [get_property $upstream_driver is_port] ||
          ![string match BUF* [get_property [get_cells -of_objects $upstream_driver] ref_name]]} {
        break
      }
      set upstream [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $upstream_driver] -filter "direction == input"]]
      set upstream_driver [get_pins -quiet -of_objects $upstream -filter "direction == output"]
      if {$upstream_driver eq ""} {
        break
      }
      lappend inputs $upstream
    }

    set best ""
    foreach input $inputs {
      foreach master {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
        plan_buffer $name $master $input {*}$center $group
        set score [expr {[setup_shortfall] - 100.0 * ([net_slew_over $input] + [net_slew_over $net] +
          [net_slew_over [get_nets ${name}_net]])}]
        remove_buffer $name
        if {$best eq "" || $score > $best_score + 0.1} {
          set best [list $master $input]
          set best_score $score
        }
      }
    }
    if {!$slew_net && $best_score <= $before + 0.1} {
      puts [format "eco: %s left, a buffer gains no setup (%.1f ps shortfall)" $net_name $before]
      continue
    }
    plan_buffer $name {*}$best {*}$center $group
    puts [format "eco: %s, setup shortfall %.1f ps before, %.1f ps after" $name $before $best_score]
  }
  eco_report "far loads round $round"
  set slew_nets {}
  set far_loads [longest_wire_loads [dict create]]
}


# Clock the dispatch control flops near the registers' mean
# A new leaf buffer beside them takes their clock pins, and its input joins a tree net nearby. Each pair of a
# net whose driver is within 60 um and a buffer is measured, with the wire to the net's driver added, and the
# pair that lands nearest the mean at the slow corner is kept. No ungated register sits near the flops, so
# the nets in reach are the tree's upper levels and its delay chain.
# Flops already within 20 ps of the mean at the slow corner keep their clock.
lassign [control_offset slow] offset mean
if {abs($offset) <= 20.0} {
  puts [format "eco: control flops kept on their clock, %+.1f ps from the mean %.1f ps" $offset $mean]
} else {
  set mean [mean_clock_arrival clk slow]
  set xs {}
  set ys {}
  set sinks {}
  foreach inst $controls {
    lassign [center [[db_inst $inst] getBBox]] x y
    lappend xs $x
    lappend ys $y
    lappend sinks [get_pins [exact [get_full_name $inst]]/CLK]
  }
  set place [list [median $xs] [expr {[median $ys] + 1.5}]]
  set old_leaf [sta::sta_to_db_net [get_nets -of_objects [lindex $sinks 0]]]

  # Nets of the tree that no clock gate stands above
  set free {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]] &&
          [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend free [[$inst findITerm Y] getNet]
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }

  # Delay of a wire from the tree net's driver, on the estimate's default values per micron
  proc wire_delay {length} {
    return [expr {0.0485 * $length * (0.31 * $length / 2.0 + 1.0)}]
  }

  proc move_sinks {net} {
    foreach sink $::sinks {
      set iterm [db_iterm $sink]
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Each net and leaf buffer is tried alone and behind one or two BUFx4 of its own, whose delay the flops need
  # when every net in reach arrives too early.
  proc try_clock {net master stages reach} {
    plan_buffer control_clock_buffer $master $net {*}$::place $::sinks
    set load control_clock_buffer
    for {set stage 1} {$stage < $stages} {incr stage} {
      plan_buffer control_clock_driver_$stage BUFx4_ASAP7_75t_L $net {*}$::place [get_pins $load/A]
      set load control_clock_driver_$stage
    }
    return [expr {[clock_arrival [lindex $::sinks 0] slow] + [wire_delay $reach]}]
  }

  proc undo_clock {stages} {
    for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
      remove_buffer control_clock_driver_$stage
    }
    move_sinks $::old_leaf
    remove_buffer control_clock_buffer
  }

  set best ""
  foreach db_net $free {
    if {$db_net eq $old_leaf} {
      continue
    }
    set net [get_nets [exact [string map {\\ {}} [$db_net getName]]]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set reach [distance [pin_place $driver] $place]
    if {$reach > 60.0} {
      continue
    }
    foreach stages {1 2 3} {
      foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
        set arrival [try_clock $net $master $stages $reach]
        undo_clock $stages
        puts [format "eco: control flops on %s by %s in %d stages, %.0f um from its driver: %.1f ps against the mean %.1f ps" \
          [get_full_name $net] $master $stages $reach $arrival $mean]
        if {$best eq "" || abs($arrival - $mean) < abs([lindex $best 3] - $mean)} {
          set best [list $net $master $stages $arrival $reach]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no tree net within 60 um of the control flops"
  }
  lassign $best net master stages arrival reach
  try_clock $net $master $stages $reach
  report_checks -from [lindex $sinks 0] -path_delay max -corner slow -format full_clock_expanded -fields {slew cap} -digits 1
  eco_report "controls"
}

# Repair hold by slower buffers, then delay cells
# Each endpoint under the hold margin takes a slower twin of the buffer that drives it alone, or else delay
# cells beside its pin, each the smallest that reaches the margin, without a new setup shortfall.
proc endpoint_hold {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -corner fast]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
# The endpoints are listed first, since an edit frees the timer's paths.
set_max_transition $slew_limit [current_design]
set endpoints [lmap path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $hold_margin] {get_property $path endpoint}]
foreach endpoint $endpoints {
  if {[get_property $endpoint is_port] || [endpoint_hold $endpoint] >= $hold_margin} {
    continue
  }
  set ::eco_endpoint $endpoint
  set ::eco_shortfall [setup_shortfall]
  set driver [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
  set ::eco_net [get_nets -of_objects $endpoint]
  if {$driver ne "" && ![get_property $driver is_port] &&
      [llength [get_pins -of_objects $::eco_net -filter "direction == input"]] == 1} {
    try_masters [get_cells -of_objects $driver] [slower [get_property [get_cells -of_objects $driver] ref_name]] {
      expr {[setup_shortfall] >= $::eco_shortfall - 0.1 && ![net_slew_over $::eco_net] ?
        min([endpoint_hold $::eco_endpoint], $::hold_margin) : ""}}
  }
  lassign [pin_place $endpoint] x y
  for {set cell 0} {$cell < 3 && [endpoint_hold $endpoint] < $hold_margin} {incr cell} {
    set name [free_name eco_hold_delay]
    foreach master {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
      plan_buffer $name $master [get_nets -of_objects $endpoint] $x [expr {$y + 0.5}] [list $endpoint]
      if {([endpoint_hold $endpoint] >= $hold_margin && ![net_slew_over [get_nets ${name}_net]]) ||
          [setup_shortfall] < $::eco_shortfall - 0.1 || $master eq "HB4xp67_ASAP7_75t_R"} {
        break
      }
      remove_buffer $name
    }
    if {[setup_shortfall] < $::eco_shortfall - 0.1} {
      remove_buffer $name
      break
    }
  }
  puts [format "eco: hold at %s %.1f ps" [get_full_name $endpoint] [endpoint_hold $endpoint]]
}

eco_report "planned"
report_checks -path_delay max -corner slow -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -violators

# Write the plan
set channel [open $::env(ECO_PLAN) w]
foreach command $plan {
  puts $channel $command
}
close $channel
puts "eco: [llength $plan] changes planned"
