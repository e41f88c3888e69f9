# ECO planning procedures

# A level's ECO plan sources this file in a session that has read the routed database, its extracted parasitics
# at the slow and fast corners and the functional constraints. Each edit goes through the database, which the
# timer follows, and is written to ::plan as a command that the route session replays (eco_route.tcl).
set ::plan {}
set ::eco_block [ord::get_db_block]
set ::eco_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

proc net_slew_over {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -net $net
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

# Utilization as the floorplan check counts it
proc eco_utilization {} {
  set area 0.0
  set macros 0.0
  foreach inst [$::eco_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + double([$master getWidth]) * [$master getHeight]}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$::eco_block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]) - $macros)}]
}

# Clock arrival at a pin at one corner, in ps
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

# A pin by its full name
# A flat instance name with brackets needs them escaped, while a bus bit of a macro's pin does not match an
# escaped pattern. Returns an empty list where neither finds it.
proc find_pin {name} {
  foreach pattern [list [exact $name] $name] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return {}
}

# A net by its full name, escaped or not, as find_pin
proc find_net {name} {
  foreach pattern [list [exact $name] $name] {
    set net [get_nets -quiet $pattern]
    if {[llength $net] == 1} {
      return $net
    }
  }
  return {}
}

proc db_inst {inst} {
  return [sta::sta_to_db_inst $inst]
}

proc db_iterm {pin} {
  return [[db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu}]]
}

# Place of a timer pin or port in microns
# A macro's pin stands at its own shapes, a cell's at the cell's centre.
proc pin_place {pin} {
  if {[get_property $pin is_port]} {
    return [center [[$::eco_block findBTerm [get_full_name $pin]] getBBox]]
  }
  set inst [db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    return [center [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]]
  }
  return [center [$inst getBBox]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Setup shortfall below the margin at the slow corner, summed over the endpoints
proc setup_shortfall {} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::setup_margin] {
    set total [expr {$total + [get_property $path slack] - $::setup_margin}]
  }
  return $total
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

# Worst hold slack over both corners
proc worst_hold {} {
  return [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]],
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]])}]
}

# Hold shortfall below the margin over both corners on the paths through some pins
# A resize or a bypass changes hold only on the paths through the cell or its net, which keeps the judge quick.
proc hold_shortfall_through {pins} {
  set total 0.0
  foreach corner {fast slow} {
    foreach path [find_timing_paths -through $pins -path_delay min -corner $corner -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $::hold_margin] {
      set total [expr {$total + [get_property $path slack] - $::hold_margin}]
    }
  }
  return $total
}

proc output_pins {inst} {
  return [get_pins -of_objects $inst -filter "direction == output"]
}

proc endpoint_hold {pin} {
  set worst 1e9
  foreach corner {fast slow} {
    set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Cells on a path's data side, nearest the endpoint first
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![[[db_inst $cell] getMaster] isBlock]} {
      set cells [linsert $cells 0 $cell]
    }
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

set ::masters_of [dict create]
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
      dict lappend ::masters_of [lindex $size 0] $name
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
  return [lrange [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}] 0 3]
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

# Faster stand-ins for a delay cell, the next faster first
proc faster {name} {
  lassign [cell_size $name] stem
  set rank [lsearch -exact {HB1 HB2 HB3 HB4} $stem]
  if {$rank < 0} {
    return {}
  }
  set found {}
  foreach other [lreverse [lrange {HB1 HB2 HB3} 0 [expr {$rank - 1}]]] {
    lappend found ${other}xp67_ASAP7_75t_R
  }
  return [concat $found BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L]
}

# Try each master in place of an instance and keep the best that the judge accepts
# The judge returns a score, higher is better, or an empty string to refuse.
proc try_masters {inst masters judge} {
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
    set db [db_inst $inst]
    lappend ::plan [list eco_resize [$db getName] $old $best]
    puts "eco: [$db getName] $old -> $best"
  }
  return [expr {$best ne ""}]
}

# Wire estimate of a net from its pins' places
# A star from the driver, each load 0.6 fF, with the platform's signal wire scaled by ECO_WIRE_R_SCALE and
# ECO_WIRE_C_SCALE to what the extraction gives. A new net or a moved cell's nets take this estimate.
set ::wire_r [expr {$::env(ECO_WIRE_R_SCALE) * 3.23151e-02}]
set ::wire_c [expr {$::env(ECO_WIRE_C_SCALE) * 1.73323e-01}]
proc estimate_net {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || [llength $driver] != 1} {
    return
  }
  set source [pin_place $driver]
  set total 0.0
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set length [distance $source [pin_place $load]]
    set total [expr {$total + $length}]
    lappend loads $load $length
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set length [distance $source [center [[$::eco_block findBTerm [get_full_name $port]] getBBox]]]
    set total [expr {$total + $length}]
  }
  set cap [expr {$::wire_c * $total}]
  sta::set_pi_model $driver [expr {$cap / 6.0}] [expr {0.48 * $::wire_r * $total}] [expr {$cap * 5.0 / 6.0}]
  foreach {load length} $loads {
    sta::set_elmore $driver $load [expr {$::wire_r * $length * ($::wire_c * $length / 2.0 + 0.6)}]
  }
}

# Extracted wire model of a net: its driver's pi model and each load's Elmore delay, in the session's units
# An edit drops a net's extracted wires, so the changed net takes this model back for the wire that stays.
proc net_model {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property $driver is_port]} {
    return {}
  }
  set pi [sta::find_pi_elmore $driver rise max]
  if {[llength $pi] != 3} {
    return {}
  }
  lassign $pi c2 rpi c1
  set elmores [dict create]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    dict set elmores [get_full_name $load] [expr {1e12 * [sta::find_elmore $driver $load rise max]}]
  }
  return [list $driver [list [expr {$c2 * 1e15}] [expr {$rpi / 1000.0}] [expr {$c1 * 1e15}]] $elmores]
}

# Put a net model back on a net, with extra loads and their Elmore delays, its capacitance scaled by a factor
proc apply_model {model {extra {}} {scale 1.0}} {
  lassign $model driver pi elmores
  lassign $pi c2 rpi c1
  sta::set_pi_model $driver [expr {$scale * $c2}] $rpi [expr {$scale * $c1}]
  set net [get_nets -of_objects $driver]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $extra $name]} {
      sta::set_elmore $driver $load [dict get $extra $name]
    } elseif {[dict exists $elmores $name]} {
      sta::set_elmore $driver $load [dict get $elmores $name]
    }
  }
}

# Insert a buffer between a net and some of its loads, here and in the plan
# The loads move to the buffer's net and its input joins the given net. Both nets take the star estimate.
proc plan_buffer {name master net x y loads} {
  set db_net [sta::sta_to_db_net $net]
  set model [net_model $net]

  # Measure the wire that the moved loads leave, by distance from the driver
  # The buffer's Elmore delay is the nearest moved load's, scaled by the square of their distances, and the
  # input net keeps the share of its capacitance that leads to the loads that stay and to the buffer.
  set nearest ""
  if {[llength $model]} {
    set source [pin_place [lindex $model 0]]
    set reach [distance $source [list $x $y]]
    set total 0.0
    set beyond 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set length [distance $source [pin_place $load]]
      set total [expr {$total + $length}]
      if {[lsearch -exact $loads $load] >= 0} {
        set beyond [expr {$beyond + max(0.0, $length - $reach)}]
        set elmore [dict get [lindex $model 2] [get_full_name $load]]
        if {$nearest eq "" || $length < [lindex $nearest 0]} {
          set nearest [list $length $elmore]
        }
      }
    }
  }
  set inst [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::eco_dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($y * $::eco_dbu) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set other [odb::dbNet_create $::eco_block ${name}_net]
  $other setSigType [$db_net getSigType]
  set db_loads {}
  foreach load $loads {
    set iterm [db_iterm $load]
    lappend db_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $other
  }
  [$inst findITerm A] connect $db_net
  [$inst findITerm Y] connect $other
  estimate_net [get_nets ${name}_net]
  if {$nearest ne ""} {
    lassign $nearest length elmore
    set ratio [expr {$length > 0.0 ? min(1.0, $reach / $length) : 1.0}]
    set scale [expr {$total > 0.0 ? max(0.1, 1.0 - $beyond / $total) : 1.0}]
    set buffer_elmore [expr {$elmore * $ratio * $ratio}]
    apply_model $model [dict create $name/A $buffer_elmore] $scale

    # Give the buffer's own net the rest of the extracted wire
    # The wire beyond the buffer keeps its share of the capacitance, and a moved load's extracted delay scales
    # with the square of the share of its distance that lies beyond the buffer, as on a uniform line.
    if {$beyond > 0.0} {
      lassign [lindex $model 1] c2 rpi c1
      set share [expr {$beyond / $total}]
      set driver [get_pins $name/Y]
      sta::set_pi_model $driver [expr {$share * $c2}] [expr {$share * $rpi}] [expr {$share * $c1}]
      foreach load $loads {
        set extracted [dict get [lindex $model 2] [get_full_name $load]]
        set length [distance $source [pin_place $load]]
        set rest [expr {$length > 0.0 ? max(0.0, 1.0 - $reach / $length) : 0.0}]
        sta::set_elmore $driver $load [expr {max(0.1, $extracted * $rest * $rest)}]
      }
    }
  } else {
    estimate_net $net
  }
  set ::eco_models($name) $model
  lappend ::plan [list eco_buffer $name $master [$db_net getName] $x $y $db_loads]
}

# Take the last planned buffer out again, its loads back on its input net
proc remove_buffer {name} {
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set inst [$::eco_block findInst $name]
  set other [$::eco_block findNet ${name}_net]
  set net [[$inst findITerm A] getNet]
  foreach iterm [$other getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $other
  if {[llength $::eco_models($name)]} {
    apply_model $::eco_models($name)
  } else {
    estimate_net $input_net
  }
  set ::plan [lrange $::plan 0 end-1]
}

# Take a buffer or delay cell out of its net, its loads onto its input net
# Returns what bypass_undo needs, or an empty list where either net reaches a port. A port's net has no wire
# model here (net_model and estimate_net need a driving pin), so a joined net that a port drives would be timed
# without its wire.
proc bypass {cell} {
  set inst [db_inst $cell]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] || [llength [$input getBTerms]]} {
    return {}
  }
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set input_model [net_model $input_net]
  set output_model [net_model $output_net]
  set cell_pin [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect

  # Join the two wires: their capacitances add, and a moved load's delay is the sum along the way
  if {[llength $input_model] && [llength $output_model]} {
    lassign $input_model driver input_pi input_elmores
    lassign $output_model - output_pi output_elmores
    set cell_elmore [expr {[dict exists $input_elmores $cell_pin] ? [dict get $input_elmores $cell_pin] : 0.0}]
    set extra [dict create]
    dict for {load elmore} $output_elmores {
      dict set extra $load [expr {$cell_elmore + $elmore}]
    }
    set pi [list [expr {[lindex $input_pi 0] + [lindex $output_pi 0]}] \
      [expr {max([lindex $input_pi 1], [lindex $output_pi 1])}] [expr {[lindex $input_pi 2] + [lindex $output_pi 2]}]]
    apply_model [list $driver $pi $input_elmores] $extra
  } else {
    estimate_net $input_net
  }
  return [list $inst $input $output $loads $input_model $output_model $input_net $output_net]
}

proc bypass_undo {undo} {
  lassign $undo inst input output loads input_model output_model input_net output_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach model [list $input_model $output_model] net [list $input_net $output_net] {
    if {[llength $model]} {
      apply_model $model
    } else {
      estimate_net $net
    }
  }
}

# Keep a bypass in the plan
proc bypass_keep {undo} {
  lassign $undo inst input output loads
  lappend ::plan [list eco_remove [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Move a cell, here and in the plan
proc plan_move {name x y} {
  set inst [$::eco_block findInst $name]
  $inst setLocation [expr {round($x * $::eco_dbu) - [[$inst getMaster] getWidth] / 2}] \
    [expr {round($y * $::eco_dbu) - [[$inst getMaster] getHeight] / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    estimate_net [get_nets -of_objects $pin]
  }
  lappend ::plan [list eco_move $name $x $y]
}

# Repair setup by taking delay cells out of failing paths
# Each hold buffer or delay cell on a path under the setup margin is bypassed, or else takes a faster stand-in,
# where the hold shortfall over both corners does not grow and the setup shortfall falls. Buffers whose names
# match one of the given patterns count as hold buffers too, such as the flow's own hold repair's.
proc eco_remove_delay_cells {{names {}}} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::setup_margin] {
    foreach cell [path_cells $path] {
      set named 0
      foreach pattern $names {
        incr named [string match $pattern [get_full_name $cell]]
      }
      if {[regexp {^HB\d} [get_property $cell ref_name]] || $named} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  dict for {name cell} $cells {
    set before [setup_shortfall]
    set ::eco_pins [output_pins $cell]
    set hold [hold_shortfall_through $::eco_pins]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]] \
      -filter "direction == output"]
    set undo [bypass $cell]
    if {[llength $undo]} {
      set after [expr {$driver eq "" ? 0.0 : [hold_shortfall_through $driver]}]
      if {$after >= $hold - 0.1 && [setup_shortfall] > $before + 0.1} {
        bypass_keep $undo
        puts [format "eco: %s taken out, setup shortfall %.1f to %.1f ps" $name $before [setup_shortfall]]
        continue
      }
      bypass_undo $undo
    }
    set ::eco_hold $hold
    try_masters $cell [faster [get_property $cell ref_name]] {
      expr {[hold_shortfall_through $::eco_pins] >= $::eco_hold - 0.1 ? [setup_shortfall] : ""}}
  }
}

# Repair setup by larger cells along the worst paths, a given number of them a round
# A change stays only if it lowers the setup shortfall over all endpoints and the hold shortfall does not grow.
proc eco_resize_setup {rounds paths} {
  set resized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set cell_lists {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $paths -endpoint_path_count 1 \
      -slack_max $::setup_margin] {
      lappend cell_lists [path_cells $path]
    }
    foreach cells $cell_lists {
      foreach inst $cells {
        set name [get_full_name $inst]
        if {[lsearch -exact $resized $name] >= 0} {
          continue
        }
        set ::eco_pins [output_pins $inst]
        set ::eco_hold [hold_shortfall_through $::eco_pins]
        if {[try_masters $inst [larger [get_property $inst ref_name]] {
            expr {[hold_shortfall_through $::eco_pins] >= $::eco_hold - 0.1 ? [setup_shortfall] : ""}}]} {
          lappend resized $name
        }
      }
    }
    eco_report "setup round $round"
  }
}

# Repair slew by larger drivers
# Each net over the limit less its margin takes the driver that leaves it with the fewest pins over, without a
# new setup shortfall or hold below its margin. Returns the nets still over with their loads over the limit.
proc eco_resize_slew {limit} {
  set far_loads [dict create]
  foreach name [slew_violators $limit] {
    set pin [get_pins -quiet [exact $name]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[dict exists $far_loads $net] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || ![net_slew_over $net]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [get_property $driver is_port]} {
      puts "eco: slew at $name has no cell driver"
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {![[[db_inst $inst] getMaster] isBlock]} {
      set ::eco_net $net
      set ::eco_shortfall [setup_shortfall]
      set ::eco_pins [output_pins $inst]
      set ::eco_hold [hold_shortfall_through $::eco_pins]
      try_masters $inst [larger [get_property $inst ref_name]] {
        expr {[setup_shortfall] >= $::eco_shortfall - 0.1 && [hold_shortfall_through $::eco_pins] >= $::eco_hold - 0.1 ?
          -[net_slew_over $::eco_net] : ""}}
    }
    if {[net_slew_over $net]} {
      set over [slew_violators $limit]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[lsearch -exact $over [get_full_name $load]] >= 0} {
          dict lappend far_loads $net $load
        }
      }
    }
  }
  return $far_loads
}

# The load at the end of a path's longest wire, with that wire's delay
proc longest_wire {path} {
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
  return [list $load $longest]
}

# Add the loads at the end of each setup path's longest wire
proc eco_setup_far_loads {far_loads} {
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::setup_margin] {
    lassign [longest_wire $path] load longest
    if {$load ne "" && $longest > 25.0 && ![get_property $load is_port]} {
      set net [get_nets -of_objects $load]
      if {![dict exists $far_loads $net] || [lsearch -exact [dict get $far_loads $net] $load] < 0} {
        dict lappend far_loads $net $load
      }
    }
  }
  return $far_loads
}

# Split each net between its driver and a buffer among the far loads
# The loads fall into two groups about two centres, one started at the median of the selected loads and the
# other at the median of the rest. The selected loads' group goes to a buffer at its median, at the point of
# its bounding box nearest the driver if it holds three loads or fewer, where a tree from the driver would
# branch, or halfway along the net if it holds a single load. Clock nets are left to the tree. The buffer is the one that leaves the fewest pins over the slew limit and
# then the lowest setup shortfall, and a net without a slew miss takes it only if it lowers the shortfall.
proc eco_split_far_loads {far_loads slew_nets limit prefix} {
  set_max_transition $limit [current_design]
  set index 0
  dict for {net seeds} $far_loads {
    set net_name [get_full_name $net]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco: $net_name is a clock net, left to the tree"
      continue
    }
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
    if {![llength $group]} {
      continue
    }
    set xs [lmap load [lindex $groups 0] {lindex $load 1 0}]
    set ys [lmap load [lindex $groups 0] {lindex $load 1 1}]
    set center [list [median $xs] [median $ys]]
    if {[llength $group] <= 3} {
      set center [list [expr {min(max([lindex $source 0], [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
        [expr {min(max([lindex $source 1], [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
    }
    if {[llength $group] == 1} {
      set center [list [expr {([lindex $source 0] + [lindex $center 0]) / 2.0}] \
        [expr {([lindex $source 1] + [lindex $center 1]) / 2.0}]]
    }
    set name ${prefix}_$index
    set before [setup_shortfall]
    set hold [hold_shortfall_through $driver]
    set slew_net [expr {[lsearch -exact $slew_nets $net] >= 0}]
    set best ""
    foreach master {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
      plan_buffer $name $master $net {*}$center $group
      set over [expr {[net_slew_over $net] + [net_slew_over [get_nets ${name}_net]]}]
      set score [expr {[hold_shortfall_through $driver] < $hold - 0.1 ? -1e9 : [setup_shortfall] - 100.0 * $slew_net * $over}]
      remove_buffer $name
      if {$best eq "" || $score > $best_score + 0.1} {
        set best $master
        set best_score $score
      }
    }
    if {$best_score < -1e8 || (!$slew_net && $best_score <= $before + 0.1)} {
      puts [format "eco: %s left, a buffer gains nothing (%.1f ps shortfall)" $net_name $before]
      continue
    }
    plan_buffer $name $best $net {*}$center $group
    puts [format "eco: %s (%s) at (%.1f, %.1f) takes %d loads of %s, shortfall %.1f to %.1f ps" $name $best \
      {*}$center [llength $group] $net_name $before [setup_shortfall]]
    incr index
  }
}

# Repair hold by slower buffers, then delay cells
# Each endpoint under the hold margin takes a slower twin of the buffer that drives it alone, or else delay
# cells beside its pin, each the smallest that reaches the margin, without a new setup shortfall. A pattern
# limits the repair to the endpoints whose names match it, and the delay cells tried can be given.
proc eco_repair_hold {limit prefix {pattern *} {masters {}}} {
  if {![llength $masters]} {
    set masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  }
  set_max_transition $limit [current_design]
  set delay_index 0
  set endpoints {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $::hold_margin] {
      set endpoint [get_property $path endpoint]
      if {[lsearch -exact $endpoints $endpoint] < 0} {
        lappend endpoints $endpoint
      }
    }
  }
  puts "eco: [llength $endpoints] endpoints under the hold margin"
  foreach endpoint $endpoints {
    if {[get_property $endpoint is_port] || ![string match $pattern [get_full_name $endpoint]] ||
        [endpoint_hold $endpoint] >= $::hold_margin} {
      continue
    }
    set ::eco_endpoint $endpoint
    set ::eco_shortfall [setup_shortfall]
    set ::eco_net [get_nets -of_objects $endpoint]
    set driver [get_pins -of_objects $::eco_net -filter "direction == output"]
    if {$driver ne "" && ![get_property $driver is_port] &&
        ![[[db_inst [get_cells -of_objects $driver]] getMaster] isBlock] &&
        [llength [get_pins -of_objects $::eco_net -filter "direction == input"]] == 1} {
      try_masters [get_cells -of_objects $driver] [slower [get_property [get_cells -of_objects $driver] ref_name]] {
        expr {[setup_shortfall] >= $::eco_shortfall - 0.1 && ![net_slew_over $::eco_net] ?
          min([endpoint_hold $::eco_endpoint], $::hold_margin) : ""}}
    }
    lassign [pin_place $endpoint] x y
    for {set cell 0} {$cell < 3 && [endpoint_hold $endpoint] < $::hold_margin} {incr cell} {
      set name ${prefix}_$delay_index
      incr delay_index
      foreach master $masters {
        plan_buffer $name $master [get_nets -of_objects $endpoint] $x [expr {$y + 0.5}] [list $endpoint]
        if {([endpoint_hold $endpoint] >= $::hold_margin && ![net_slew_over [get_nets ${name}_net]]) ||
            [setup_shortfall] < $::eco_shortfall - 0.1 || $master eq [lindex $masters end]} {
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
}

# Write the plan
proc eco_write_plan {file} {
  set channel [open $file w]
  foreach command $::plan {
    puts $channel $command
  }
  close $channel
  puts "eco: [llength $::plan] changes planned"
}

# Free places for new cells: inside the core, off every macro and its halo
# Returns 1 where a cell can stand at a point in microns.
proc free_place {x y} {
  set core [$::eco_block getCoreArea]
  set u $::eco_dbu
  if {$x * $u < [$core xMin] + 2 * $u || $x * $u > [$core xMax] - 2 * $u ||
      $y * $u < [$core yMin] + 2 * $u || $y * $u > [$core yMax] - 2 * $u} {
    return 0
  }
  if {![info exists ::eco_macro_boxes]} {
    set ::eco_macro_boxes {}
    foreach inst [$::eco_block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {[[$inst getMaster] getName] eq "droop_thermal_monitor" ? 5.0 : 1.0}]
        lappend ::eco_macro_boxes [list [expr {[$box xMin] / $u - $halo}] [expr {[$box yMin] / $u - $halo}] \
          [expr {[$box xMax] / $u + $halo}] [expr {[$box yMax] / $u + $halo}]]
      }
    }
  }
  foreach box $::eco_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Places for a chain of repeaters from one point to another
# The repeaters stand at equal shares of the way, on the straight line or else on one of the two Manhattan
# routes, whichever first leaves every repeater on a free place. Returns the places, or an empty list.
proc chain_places {source target count} {
  lassign $source x0 y0
  lassign $target x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  foreach route {straight x_first y_first} {
    set places {}
    for {set k 1} {$k <= $count} {incr k} {
      set share [expr {double($k) / ($count + 1)}]
      set along [expr {$share * $length}]
      switch $route {
        straight {
          set x [expr {$x0 + $share * $dx}]
          set y [expr {$y0 + $share * $dy}]
        }
        x_first {
          set x [expr {$along <= abs($dx) ? $x0 + ($dx < 0 ? -$along : $along) : $x1}]
          set y [expr {$along <= abs($dx) ? $y0 : $y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        y_first {
          set y [expr {$along <= abs($dy) ? $y0 + ($dy < 0 ? -$along : $along) : $y1}]
          set x [expr {$along <= abs($dy) ? $x0 : $x0 + ($dx < 0 ? -1 : 1) * ($along - abs($dy))}]
        }
      }
      if {![free_place $x $y]} {
        break
      }
      lappend places [list $x $y]
    }
    if {[llength $places] == $count} {
      return $places
    }
  }
  return {}
}

# Put a chain of repeaters between a net's driver and some of its loads
# The repeaters stand about every ECO_REPEAT_SPACING um along the way to the loads' median, one at least on a
# way of 1.5 spacings or more, the farthest placed first, each taking the one after it. A chain stays with the
# master that leaves the fewest pins over the slew limit and then the lowest setup shortfall, and only if it
# lowers the one or the other, without a new hold shortfall on the driver's paths unless judge_hold is 0 (the
# slew repair leaves hold to the hold repair). Returns the number of repeaters kept.
proc eco_repeat_net {net loads prefix {judge_hold 1}} {
  set net_name [get_full_name $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || [get_property $driver is_port] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    return 0
  }
  set source [pin_place $driver]
  set places [lmap load $loads {pin_place $load}]
  set target [list [median [lmap place $places {lindex $place 0}]] [median [lmap place $places {lindex $place 1}]]]
  set length [distance $source $target]
  set count [expr {max(1, int(round($length / $::env(ECO_REPEAT_SPACING))) - 1)}]
  if {$length < 1.5 * $::env(ECO_REPEAT_SPACING)} {
    return 0
  }
  set points [chain_places $source $target $count]
  if {![llength $points]} {
    puts [format "eco: %s has no free places for %d repeaters over %.0f um" $net_name $count $length]
    return 0
  }
  set before [setup_shortfall]
  set hold [hold_shortfall_through $driver]
  set over [expr {[net_slew_over $net]}]
  set best ""
  foreach master {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
    set names [chain_plan $prefix $master $net $points $loads]
    set after_over 0
    foreach name $names {
      incr after_over [net_slew_over [get_nets ${name}_net]]
    }
    incr after_over [net_slew_over $net]
    set score [list [setup_shortfall] $after_over [hold_shortfall_through $driver]]
    foreach name [lreverse $names] {
      remove_buffer $name
    }
    lassign $score shortfall slews held
    if {$judge_hold && $held < $hold - 0.1} {
      continue
    }
    if {$best eq "" || $slews < [lindex $best 2] || ($slews == [lindex $best 2] && $shortfall > [lindex $best 1] + 0.1)} {
      set best [list $master $shortfall $slews]
    }
  }
  if {$best eq "" || ([lindex $best 1] <= $before + 0.1 && [lindex $best 2] >= $over)} {
    puts [format "eco: %s left, %d repeaters gain nothing (%.1f ps shortfall, %d pins over)" $net_name $count \
      $before $over]
    return 0
  }
  chain_plan $prefix [lindex $best 0] $net $points $loads
  puts [format "eco: %s takes %d %s over %.0f um to %d loads, shortfall %.1f to %.1f ps, pins over %d to %d" \
    $net_name $count [lindex $best 0] $length [llength $loads] $before [setup_shortfall] $over [lindex $best 2]]
  return $count
}

# Plan a chain, the farthest repeater first; returns the repeaters' names from the driver's end
proc chain_plan {prefix master net points loads} {
  set names {}
  set count [llength $points]
  set taken $loads
  for {set k $count} {$k >= 1} {incr k -1} {
    set name ${prefix}_$k
    lassign [lindex $points [expr {$k - 1}]] x y
    plan_buffer $name $master $net $x $y $taken
    set taken [list [get_pins $name/A]]
    set names [linsert $names 0 $name]
  }
  return $names
}

# The loads of a net within some distance of one of them
proc loads_near {net load reach} {
  set place [pin_place $load]
  set near {}
  foreach other [get_pins -of_objects $net -filter "direction == input"] {
    if {[distance $place [pin_place $other]] <= $reach} {
      lappend near $other
    }
  }
  return $near
}

# Repair slew by larger drivers, wherever the pin over the limit stands
# Each net with a pin over the limit less its margin, its driver's output or a port among them, takes the
# driver that leaves the fewest pins over without a new setup shortfall. Hold is left to the hold repair that
# follows, since a slow edge into a macro's pin often carries hold that the macro's own cells need.
proc eco_resize_slew_drivers {limit} {
  set done {}
  foreach name [slew_violators $limit] {
    # A port's net takes the port's name. The timer's report by net leaves the port out, so such a net is
    # judged by its driver's own slew.
    set pin [find_pin $name]
    set port [expr {$pin eq ""}]
    set net [expr {$port ? [find_net $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || [lsearch -exact $done [get_full_name $net]] >= 0 ||
        [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || (!$port && ![net_slew_over $net])} {
      continue
    }
    lappend done [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [get_property $driver is_port]} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {[[[db_inst $inst] getMaster] isBlock]} {
      continue
    }
    set ::eco_net $net
    set ::eco_driver $driver
    set ::eco_limit $limit
    set ::eco_shortfall [setup_shortfall]
    if {$port} {
      try_masters $inst [larger [get_property $inst ref_name]] {
        expr {[setup_shortfall] >= $::eco_shortfall - 0.1 ?
          -max([get_property $::eco_driver slew_max], $::eco_limit) : ""}}
    } else {
      try_masters $inst [larger [get_property $inst ref_name]] {
        expr {[setup_shortfall] >= $::eco_shortfall - 0.1 ? -[net_slew_over $::eco_net] : ""}}
    }
  }
}

# Repeat the nets whose far loads stay over the slew limit
# A net whose loads over the limit stand more than 1.5 times the repeater spacing from the driver takes a chain
# toward them.
proc eco_repeat_slew {limit prefix} {
  set_max_transition $limit [current_design]
  set index 0
  set done {}
  foreach name [slew_violators $limit] {
    set pin [find_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[lsearch -exact $done $name] >= 0 || ![net_slew_over $net]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [get_property $driver is_port] ||
        [distance [pin_place $driver] [pin_place $pin]] < 1.5 * $::env(ECO_REPEAT_SPACING)} {
      continue
    }
    set loads [loads_near $net $pin 30.0]
    foreach load $loads {
      lappend done [get_full_name $load]
    }
    if {[eco_repeat_net $net $loads ${prefix}_$index 0]} {
      incr index
    }
  }
}

# Nets that the route should take on guides of the ECO's own (eco_guides.tcl)
# A net with one driving cell, no port, at most four loads and pins more than `reach` um apart (half the
# perimeter of their box) is named if it lies on a setup path under the margin at the slow corner, if a load
# of it is over the slew limit, or if the plan made it: the incremental global route gives such nets detours
# through crowded channels (run lancers_oc-17). eco_guide_timed names the first two kinds and gives them the
# wire of their guides (eco_guided_model) before the repairs; eco_guide_nets adds the new nets of the plan and
# writes the names into it. A net that the plan only resized or joined keeps its old guides in the route
# session (ECO_KEEP_GUIDES).
set ::eco_guided_names [dict create]
proc eco_guide_filter {names reach} {
  set kept {}
  foreach name $names {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set drivers 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      incr drivers [$iterm isOutputSignal]
      lassign [center [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    if {$drivers != 1 || [llength $xs] < 2 || [llength $xs] > 5} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $reach} {
      lappend kept $name
    }
  }
  return $kept
}

# The wire of a guided net: from the driver to each load along the guide's Manhattan way, on M6 and M7 with the
# platform's resistance and capacitance of those layers, scaled by ECO_GUIDE_RC_SCALE, as a star
proc eco_guided_model {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return
  }
  # The extracted network of an unchanged net outranks a model set on its driver: the timer drops it once a pin
  # of the net is connected again.
  set db_net [sta::sta_to_db_net $net]
  foreach iterm [$db_net getITerms] {
    $iterm disconnect
    $iterm connect $db_net
  }
  set scale $::env(ECO_GUIDE_RC_SCALE)
  set r [expr {$scale * 0.5 * (1.18619e-02 + 1.25311e-02)}]
  set c [expr {$scale * 0.5 * (1.76146e-01 + 1.47030e-01)}]
  set source [pin_place $driver]
  set total 0.0
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set length [distance $source [pin_place $load]]
    set total [expr {$total + $length}]
    lappend loads $load $length
  }
  set cap [expr {$c * $total}]
  sta::set_pi_model $driver [expr {$cap / 6.0}] [expr {0.48 * $r * $total}] [expr {$cap * 5.0 / 6.0}]
  foreach {load length} $loads {
    sta::set_elmore $driver $load [expr {$r * $length * ($c * $length / 2.0 + 0.6)}]
  }
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Worst hold over both corners at the macros' inputs that a net, or a net that one of its loads drives, reaches
proc macro_hold_near {net} {
  set worst 1e9
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $iterm
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        foreach next [[$out getNet] getITerms] {
          if {![$next isOutputSignal] && [[[$next getInst] getMaster] isBlock]} {
            lappend pins $next
          }
        }
      }
    }
  }
  foreach iterm $pins {
    set pin [find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {min($worst, [endpoint_hold $pin])}]
    }
  }
  return $worst
}

proc eco_guide_timed {limit reach} {
  # Nets of failing setup paths, nets of paths under the margin, and nets of pins over the slew limit
  set failing [dict create]
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::setup_margin] {
    set fails [expr {[get_property $path slack] < 0.0}]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        dict set [expr {$fails ? "failing" : "names"}] $net_name 1
      }
    }
  }
  foreach name [slew_violators $limit] {
    set pin [find_pin $name]
    if {$pin ne ""} {
      dict set names [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
    }
  }

  # A net off the failing paths is guided only where hold through its driver has ECO_GUIDE_HOLD_ROOM ps at both
  # corners and at every macro's input that it reaches within two stages. In trials of the fourth round, the shorter
  # wires of the write data into the west banks' pins (16.7 fF, 98 ps of hold at FF) and of the register outputs
  # ahead of them took their hold below zero, which only delay cells over the slew limit could give back; and a
  # net's extracted wire, once set aside, could not be put back as it was.
  set kept {}
  foreach name [eco_guide_filter [dict keys $failing] $reach] {
    lappend kept $name
  }
  foreach name [eco_guide_filter [dict keys $names] $reach] {
    if {[dict exists $failing $name]} {
      continue
    }
    set driver [get_pins -of_objects [find_net $name] -filter "direction == output"]
    set room 1e9
    foreach corner {fast slow} {
      foreach path [find_timing_paths -through $driver -path_delay min -corner $corner] {
        set room [expr {min($room, [get_property $path slack])}]
      }
    }
    if {$room < $::env(ECO_GUIDE_HOLD_ROOM)} {
      puts [format "eco: %s left unguided, hold through its driver %.1f ps" $name $room]
    } elseif {[set macro [macro_hold_near [$::eco_block findNet $name]]] < $::env(ECO_GUIDE_HOLD_ROOM)} {
      puts [format "eco: %s left unguided, hold at a macro's input within two stages %.1f ps" $name $macro]
    } else {
      lappend kept $name
    }
  }
  foreach name $kept {
    dict set ::eco_guided_names $name 1
    set net [find_net $name]
    set before [net_worst_slew $net]
    eco_guided_model $net
    puts [format "eco: %s guided, worst slew %.1f to %.1f ps" $name $before [net_worst_slew $net]]
  }
  puts "eco: [llength $kept] nets of failing paths and slew misses to be routed on guides of their own"
}

proc eco_guide_nets {reach} {
  set names [dict create]
  foreach command $::plan {
    switch [lindex $command 0] {
      eco_buffer - eco_insert {
        dict set names [lindex $command 1]_net 1
      }
    }
  }
  foreach name [eco_guide_filter [dict keys $names] $reach] {
    dict set ::eco_guided_names $name 1
  }
  # A net that a later removal destroyed is gone
  set guided [eco_guide_filter [dict keys $::eco_guided_names] 0]
  foreach name $guided {
    lappend ::plan [list eco_guide $name]
  }
  puts "eco: [llength $guided] nets to be routed on guides of their own"
  return $guided
}

# Repair slew at delay cells' outputs by a buffer between the cell and its loads
# A delay cell drives a macro's pin (16.7 fF at a bank's write data) at up to 404 ps at SS. A buffer beside it
# takes its loads, and stays where the net's pins over the limit fall without a new setup or hold shortfall.
proc eco_buffer_delay_outputs {limit prefix} {
  set_max_transition $limit [current_design]
  set index 0
  set done {}
  foreach name [slew_violators $limit] {
    set pin [find_pin $name]
    if {$pin eq "" || [get_property $pin is_port]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [get_property $driver is_port] || [lsearch -exact $done [get_full_name $net]] >= 0 ||
        ![regexp {^HB\d} [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    lappend done [get_full_name $net]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set over [net_slew_over $net]
    set setup [setup_shortfall]
    set hold [hold_shortfall_through $loads]
    lassign [pin_place $driver] x y
    set buffer ${prefix}_$index
    plan_buffer $buffer BUFx4f_ASAP7_75t_SL $net $x [expr {$y + 0.5}] $loads
    set after [expr {[net_slew_over $net] + [net_slew_over [get_nets ${buffer}_net]]}]
    if {$after >= $over || [setup_shortfall] < $setup - 0.1 || [hold_shortfall_through $loads] < $hold - 0.1} {
      remove_buffer $buffer
      puts "eco: [get_full_name $net] left, a buffer after its delay cell gains nothing"
      continue
    }
    puts "eco: $buffer takes the loads of [get_full_name $net]"
    incr index
  }
}
