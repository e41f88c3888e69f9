# Area ECO plan on the routed bank: smaller delay cells on the scan chains' hold paths
# The flow's hold repair times the shift paths too (the test controls stay free), and between a flop and the
# next flop's SI pin it left one HB4xp67 at 2,434 of the bank's scan inputs: most of its 2,852 delay cells and
# about 250 um2 of its cell area. Each such cell takes the smallest delay cell of its threshold voltage
# (HB1xp67, then HB2xp67, then HB3xp67) that keeps that SI pin's hold slack at the flow's margin at the slow and
# the fast corner, timed on the extracted layout with the test controls free. Delay cells that a port feeds or
# that drive anything but one SI pin are left alone.
# This session writes only the plan (ECO_PLAN); flow/common/eco_resize.tcl places and routes it.

source [file dirname [info script]]/../common/eco_extract.tcl

# Free the test controls that the extraction session holds, so that the shift paths are timed too
unset_case_analysis [get_ports {test_mode scan_en}]

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

proc worst_hold {scene} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
}

# Worst hold slack at a pin over both corners
proc pin_hold {pin} {
  set path [find_timing_paths -path_delay min -to $pin]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Cell area of the block in um2
proc cell_area {} {
  global block
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $cells
}

set margin $::env(HOLD_SLACK_MARGIN)
set cells_before [cell_area]
puts [format "eco hold area before: setup at slow %.1f ps, hold at slow %.1f ps, at fast %.1f ps" \
  [worst_setup] [worst_hold slow] [worst_hold fast]]

# Delay cells whose input a flop's output drives and whose output drives one SI pin alone
set candidates {}
set skipped 0
foreach inst [$block getInsts] {
  if {![regexp {^HB(\d)xp67_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  set ok [expr {$in_net ne "" && $in_net ne "NULL" && $out_net ne "" && $out_net ne "NULL"}]
  if {$ok} {
    set ok [expr {[llength [$in_net getBTerms]] == 0 && [llength [$out_net getBTerms]] == 0}]
  }
  if {$ok} {
    set driver [$in_net getFirstOutput]
    set ok [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]}]
  }
  set si ""
  if {$ok} {
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set ok [expr {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" &&
                  [[[lindex $loads 0] getMTerm] getName] eq "SI"}]
    if {$ok} {
      set si [lindex $loads 0]
    }
  }
  if {!$ok} {
    incr skipped
    continue
  }
  lappend candidates [list $inst $size $vt "[[$si getInst] getName]/SI"]
}
puts "eco hold area: [llength $candidates] delay cells lead from a flop to one SI pin alone, $skipped others left alone"

# Find a timing object by its database name, with its bus brackets escaped if need be
proc find_object {command name} {
  set found [$command -quiet $name]
  if {![llength $found]} {
    set found [$command -quiet [string map {\[ \\[ \] \\]} $name]]
  }
  if {[llength $found] != 1} {
    error "eco hold area: no single match for $name"
  }
  return $found
}

# Try the smaller delay cells, smallest first
set plan {}
set held 0
foreach entry $candidates {
  lassign $entry inst size vt si_name
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set cell [find_object get_cells $name]
  set pin [find_object get_pins $si_name]
  set taken 0
  foreach smaller {1 2 3} {
    if {$smaller >= $size} {
      break
    }
    set master HB${smaller}xp67_ASAP7_75t_$vt
    replace_cell $cell $master
    set slack [pin_hold $pin]
    if {$slack ne "" && $slack >= $margin} {
      lappend plan [list $name $old $master]
      set taken 1
      break
    }
    replace_cell $cell $old
  }
  if {!$taken} {
    incr held
  }
}

set cells_after [cell_area]
puts [format "eco hold area planned: %d cells smaller, %d kept; setup at slow %.1f ps, hold at slow %.1f ps, at fast %.1f ps (%.1f um2 less)" \
  [llength $plan] $held [worst_setup] [worst_hold slow] [worst_hold fast] [expr {$cells_before - $cells_after}]]
foreach size {1 2 3} {
  set count 0
  foreach entry $plan {
    if {[string match HB${size}* [lindex $entry 2]]} {
      incr count
    }
  }
  puts "eco hold area: $count take HB${size}xp67"
}

set channel [open $::env(ECO_PLAN) w]
puts $channel "# Area ECO plan, written by flow/rf_bank/eco_hold_area.tcl"
foreach entry $plan {
  puts $channel "eco_resize [list [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2]"
}
close $channel
