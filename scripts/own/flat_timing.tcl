# Flat timing of the top and its partitions in one mode and corner

# Run by flat_timing.sh in sta with OWN_MODE, OWN_CORNER, OWN_LIBERTY, OWN_NETLISTS, OWN_SPEFS, OWN_REPORT and
# OWN_PROPAGATED in the environment. OWN_SPEFS pairs each level's module with its parasitics.
set tag "flat-timing: $::env(OWN_MODE) $::env(OWN_CORNER):"

proc stop {message} {
  global tag
  puts "$tag FAIL $message"
  exit 1
}

# Read the libraries and netlists, and link the top with its partitions
foreach liberty $::env(OWN_LIBERTY) {
  if {![file exists $liberty]} {
    stop "$liberty is missing"
  }
  read_liberty $liberty
}
foreach netlist $::env(OWN_NETLISTS) {
  if {![file exists $netlist]} {
    stop "$netlist is missing"
  }
  read_verilog $netlist
}
link_design -no_black_boxes lancers_oc

# Annotate each level's wires, the partitions' under each of their instances
set partitions {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {$module in {rf_bank operand_collector}} {
    lappend partitions [get_full_name $cell] $module
  }
}
if {[llength $partitions] != 10} {
  stop "[expr {[llength $partitions] / 2}] partition instances, 5 expected"
}
set spefs [dict create {*}$::env(OWN_SPEFS)]
foreach module {lancers_oc rf_bank operand_collector} {
  if {![dict exists $spefs $module] || ![file exists [dict get $spefs $module]]} {
    stop "no parasitics for $module"
  }
}
read_spef [dict get $spefs lancers_oc]
foreach {instance module} $partitions {
  read_spef -path $instance [dict get $spefs $module]
}
puts "$tag parasitics of lancers_oc and of [join [dict keys $partitions] {, }]"

# Check that every driver has its wire, except ports and tie cells
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set missing {}
set expected 0
set unloaded 0
set output_ports {}
foreach port [all_outputs] {
  dict set output_ports [get_full_name $port] 1
}

# Count the input pins and output ports on a driver's net
proc driven_pins {pin} {
  global output_ports
  set count 0
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net eq "NULL"} {
      continue
    }
    incr count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {[dict exists $output_ports [get_full_name $net]]} {
      incr count
    }
  }
  return $count
}

foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  if {[llength [get_ports -quiet $driver]] > 0} {
    incr expected
    continue
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin] > 0 && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr expected
    continue
  }

  # Skip outputs that drive nothing, such as the clock tree's dummy loads
  if {[llength $pin] > 0 && ![catch {driven_pins $pin} count] && $count == 0} {
    incr unloaded
    continue
  }
  lappend missing $driver
}
puts "$tag $expected ports and tie cells and $unloaded outputs without loads have no parasitics"
if {[llength $missing] > 0} {
  stop "[llength $missing] drivers without parasitics: [lrange $missing 0 4]"
}

# Read the top's constraints for the mode
# The banks' SRAMs have only a typical view, so their delays take 10% either way, as in the bank's own constraints,
# which the top's constraints do not name.
if {$::env(OWN_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc constraints/lancers_oc/$::env(OWN_MODE).sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
if {$::env(OWN_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Find the worst path of each check, and of each check through a partition's boundary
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

set failures 0
foreach side {max min} check {setup hold} {
  set path [worst $side]
  if {$path eq ""} {
    puts "$tag FAIL no constrained $check path"
    incr failures
    continue
  }
  set slack [get_property $path slack]
  puts "$tag $check WNS [describe $path]"
  if {$slack < 0} {
    puts "$tag FAIL negative $check slack"
    incr failures
  }
  foreach {instance module} $partitions {
    set crossing [worst $side -through [get_pins $instance/*]]
    if {$crossing eq ""} {
      puts "$tag FAIL no constrained $check path through the boundary of $instance"
      incr failures
      continue
    }
    puts "$tag $check across $instance [describe $crossing]"
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $::env(OWN_REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 >> $::env(OWN_REPORT)
foreach {instance module} $partitions {
  report_checks -path_delay max -through [get_pins $instance/*] -digits 1 >> $::env(OWN_REPORT)
  report_checks -path_delay min -through [get_pins $instance/*] -digits 1 >> $::env(OWN_REPORT)
}

if {$failures > 0} {
  puts "$tag FAIL"
  exit 1
}
puts "$tag PASS"
