# Clock skew between the levels on the flat layout

# Run from the project's root in sta, with SKEW_LIBERTY, SKEW_NETLISTS and SKEW_SPEFS (pairs of module and
# parasitics) in the environment. For each partition input that a register drives, it prints how far that
# register's clock arrival leads the mean arrival at the partition's registers, and names any input that no
# register drives.
set tag "hop-skew:"

# Read the libraries and netlists, and annotate each level's wires
foreach liberty $::env(SKEW_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(SKEW_NETLISTS) {
  read_verilog $netlist
}
link_design lancers_oc
set spefs [dict create {*}$::env(SKEW_SPEFS)]
set partitions {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {$module in {rf_bank operand_collector}} {
    lappend partitions [get_full_name $cell] $module
  }
}
read_spef [dict get $spefs lancers_oc]
foreach {instance module} $partitions {
  read_spef -path $instance [dict get $spefs $module]
}

puts "$tag linked lancers_oc with [expr {[llength $partitions] / 2}] partitions and read their parasitics"

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/lancers_oc/func.sdc
set_propagated_clock [all_clocks]

# Take each register's clock arrival, midway between early and late
set arrival [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set arrival [get_full_name [get_cells -of_objects $pin]] [expr {1e12 * [lindex [dict values $corners] 0]}]
}

# Compare each partition's drivers with its registers' mean
set tester {test_mode scan_en scan_in}
foreach {instance module} $partitions {
  set total 0.0
  set count 0
  dict for {pin time} $arrival {
    if {[string first "$instance/" $pin] == 0} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set worst -1e9
  set worst_pair ""
  set undriven {}
  set unread {}
  foreach pin [get_pins $instance/*] {
    set port [regsub {\[[0-9]+\]$} [string range [get_full_name $pin] [string length "$instance/"] end] ""]
    if {[get_property $pin direction] ne "input" || $port in $tester || $port eq "clk"} {
      continue
    }
    set drivers 0
    set inside [string range [get_full_name $pin] [string length "$instance/"] end]
    set loads [get_pins -quiet -of_objects [get_nets -quiet "$instance/$inside"] -filter "direction == input"]
    if {[llength $loads] == 0} {
      lappend unread [get_full_name $pin]
      continue
    }
    foreach start [get_fanin -to $loads -flat -startpoints_only] {
      set name [get_full_name [get_cells -quiet -of_objects $start]]
      if {![dict exists $arrival $name]} {
        continue
      }
      incr drivers
      set lead [expr {$mean - [dict get $arrival $name]}]
      if {$lead > $worst} {
        set worst $lead
        set worst_pair "$name to [get_full_name $pin]"
      }
    }
    if {$drivers == 0} {
      lappend undriven [get_full_name $pin]
    }
  }
  puts [format "%s %s registers' mean %.1f ps, a driver leads it by %.1f ps at most (%s)" $tag $instance $mean $worst $worst_pair]
  if {[llength $unread]} {
    puts "$tag $instance [llength $unread] inputs whose loads were not found: [lrange $unread 0 4]"
  }
  if {[llength $undriven]} {
    puts "$tag $instance inputs that no register drives: [lrange $undriven 0 9]"
  }
}
