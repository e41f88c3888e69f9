# Hand-off views of one level in OpenROAD

# Run by check.sh with HANDOFF_DIR, HANDOFF_LEVEL, HANDOFF_CORNER (SS, TT or FF), HANDOFF_SDC and HANDOFF_OUT,
# the path and stem of the session's reports, in the environment. HANDOFF_SPEF=1 reads the level's parasitics and
# times it, and HANDOFF_BUDGETS=1 requires a budget on every port. Every view is read from the hand-off folder: the
# level's netlist with the kit's and the macros' LEF and Liberty, the partitions' and the monitor's abstracts and
# timing views at the top, then the parasitics and the constraints.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set sdc $::env(HANDOFF_SDC)
set timed [expr {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF)}]
set budgets [expr {[info exists ::env(HANDOFF_BUDGETS)] && $::env(HANDOFF_BUDGETS)}]
set out $::env(HANDOFF_OUT)
set tag "handoff-check: $level $corner [file rootname [file tail $sdc]]:"
set kit $::env(FLOW_HOME)/platforms/asap7

proc stop {message} {
  global tag
  puts "$tag FAIL $message"
  exit 1
}

# Read a view, stopping on a file that is missing or that the tool refuses
proc load {command path} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
  if {[catch {$command $path} error]} {
    stop "$command $path: $error"
  }
}

set partitions {rf_bank operand_collector}
set expected_instances {rf_bank 4 operand_collector 1 droop_thermal_monitor 1}

# Read the abstracts
load read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  load read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
load read_lef $kit/lef/fakeram_256x64.lef
load read_lef $kit/lef/fakeregfile_64x64.lef
if {$level eq "lancers_oc"} {
  foreach block [concat $partitions droop_thermal_monitor] {
    load read_lef $handoff/lef/$block.lef
  }
} else {
  load read_lef $handoff/lef/$level.lef
}

# Read the timing views of the corner
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    load read_liberty $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib.gz
  }
  load read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
load read_liberty $kit/lib/NLDM/fakeram_256x64.lib
load read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
if {$level eq "lancers_oc"} {
  foreach block [concat $partitions droop_thermal_monitor] {
    load read_liberty $handoff/lib/${block}_[string tolower $corner].lib
  }
}

# Link the netlist
load read_verilog $handoff/netlist/$level.v
if {[catch {link_design $level} error]} {
  stop "link_design $level: $error"
}
set block [ord::get_db_block]
puts "$tag linked [llength [$block getInsts]] instances and [llength [$block getBTerms]] ports"

# Stop when two lists of pins differ
proc compare {what first_name first second_name second} {
  if {[lsort $first] eq [lsort $second]} {
    return
  }
  set only_first {}
  foreach pin $first {
    if {$pin ni $second} {
      lappend only_first $pin
    }
  }
  set only_second {}
  foreach pin $second {
    if {$pin ni $first} {
      lappend only_second $pin
    }
  }
  stop "$what: $first_name and $second_name differ, only in the $first_name [lrange $only_first 0 4],\
    only in the $second_name [lrange $only_second 0 4]"
}

# Compare each block's abstract with its timing view and count its instances
proc signal_pins {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend found [$mterm getName]
    }
  }
  return [lsort $found]
}

if {$level eq "lancers_oc"} {
  foreach {name count} $expected_instances {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || ![$master isBlock]} {
      stop "the abstract of $name holds no block macro"
    }
    set liberty_cell [get_lib_cells -quiet */$name]
    if {[llength $liberty_cell] != 1} {
      stop "the timing views name $name [llength $liberty_cell] times"
    }
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      }
    }

    # Leave out the supplies, which write_timing_model lists as inputs without arcs
    set timing_pins {}
    set supplies_as_inputs {}
    foreach pin [get_lib_pins -of_objects $liberty_cell] {
      if {[$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd]} {
        continue
      }
      if {[get_name $pin] in $supplies} {
        lappend supplies_as_inputs [get_name $pin]
        continue
      }
      lappend timing_pins [get_name $pin]
    }
    if {[llength $supplies_as_inputs] > 0} {
      puts "$tag $name: the timing view lists the supplies [join $supplies_as_inputs { and }] as signal pins"
    }
    set abstract_pins [signal_pins $master]
    compare $name abstract $abstract_pins "timing view" $timing_pins
    set placed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        incr placed
      }
    }
    if {$placed != $count} {
      stop "$placed instances of $name, $count expected"
    }
    puts [format "%s %s: %d pins in the abstract and the timing view, %.3f x %.3f um, %d instances" $tag $name \
      [llength $abstract_pins] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
      $placed]
  }
}

# Compare a partition's abstract with its netlist's ports
if {$level ne "lancers_oc"} {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    stop "the abstract of $level holds no block macro"
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  compare $level abstract [signal_pins $master] netlist $ports
  puts [format "%s %s: %d pins in the abstract and the netlist, %.3f x %.3f um" $tag $level [llength $ports] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Read the parasitics and check that every driven net has them
if {$timed} {
  set spef $handoff/spef/${level}_[string tolower $corner].spef
  load read_spef $spef
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  set skipped 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }

    # Skip ports, tie cells and outputs that drive nothing, such as the clock tree's dummy loads
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 0} {
      incr skipped
      continue
    }
    set cell [get_cells -of_objects $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[string match TIE* [get_property $cell ref_name]] || [llength $net] == 0 || $net eq "NULL" ||
        [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      incr skipped
      continue
    }
    lappend missing $driver
  }
  if {[llength $missing] > 0} {
    stop "[llength $missing] drivers without parasitics in $spef: [lrange $missing 0 4]"
  }
  puts "$tag parasitics of every driven net from $spef ($skipped ports, tie cells and unloaded outputs without)"
}

# Read the constraints on the routed clock tree
set ::clock_tree_built 1
if {![file exists $sdc]} {
  stop "$sdc is missing"
}
if {[catch {read_sdc $sdc} error]} {
  stop "read_sdc $sdc: $error"
}
set_propagated_clock [all_clocks]
puts "$tag read $sdc"

# Check that every port but a clock has a maximum and a minimum delay
if {$budgets} {
  set written $out.written.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  set delays {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> kind port]} {
      continue
    }
    foreach side {max min} {
      if {![regexp { -(max|min) } $line -> only] || $only eq $side} {
        dict set delays $kind,$side,$port 1
      }
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set unbudgeted {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
      continue
    }
    foreach side {max min} {
      if {![dict exists $delays $direction,$side,$name]} {
        lappend unbudgeted "$name ($side)"
      }
    }
  }
  if {[llength $unbudgeted] > 0} {
    stop "[llength $unbudgeted] port delays missing: [lrange $unbudgeted 0 5]"
  }
  puts "$tag every port but [join $clock_ports {, }] has a maximum and a minimum delay"
}

if {!$timed} {
  puts "$tag PASS"
  exit 0
}

# Time the level and report the worst path of each check
proc worst {side args} {
  set found ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
    if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
      set found $path
    }
  }
  return $found
}

proc describe {path} {
  return [format "%.1f ps from %s to %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

foreach side {max min} check {setup hold} {
  set path [worst $side]
  if {$path eq ""} {
    stop "no constrained $check path"
  }
  puts "$tag $check WNS [describe $path]"

  # Check that the timing views carry paths through every partition at the top
  if {$level eq "lancers_oc"} {
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {$name ni $partitions} {
        continue
      }
      set crossing [worst $side -through [get_pins [$inst getName]/*]]
      if {$crossing eq ""} {
        stop "no constrained $check path through [$inst getName]"
      }
      puts "$tag $check through [$inst getName] [describe $crossing]"
    }
  }
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 1 > $out.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $out.rpt
puts "$tag PASS"
