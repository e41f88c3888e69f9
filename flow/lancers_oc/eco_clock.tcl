# Top ECO procedures on the clock of the port registers
# Sourced by the planning rounds after eco_session.tcl: the list of registers on port paths, the farthest of
# them from the mean arrival, and the repair of clock slew at the leaves.

# Registers on port paths, the scan ports included, as clock pins
# The first round's list walks the top's own cells from its ports, the scan ports left out. Sign-off counts 13
# more registers (661 against 648), such as u_control_registers.single_previous[48], which stood 56 ps before
# the mean in run lancers_oc-15: the first and last registers of the top's own scan chains, which the scan ports
# reach through buffers alone. The timer's fan-out of scan_in and fan-in of scan_out add them; only the
# registers of clk count, as the window is clk's.
proc port_path_registers {} {
  set known [dict create]
  foreach pin $::port_pins {
    dict set known [get_full_name $pin] 1
  }
  set more {}
  foreach pin [concat [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] \
    [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]] {
    if {[get_property $pin is_port] || [set cell [get_cells -quiet -of_objects $pin]] eq "" ||
        [[[db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      set name [get_full_name $clock_pin]
      if {[dict exists $known $name]} {
        continue
      }
      dict set known $name 1
      sta::worst_slack_cmd max
      if {[dict exists [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] clk]} {
        lappend more $clock_pin
      }
    }
  }
  puts "eco: [llength $::port_pins] port registers from the top's ports, [llength $more] more through the timer"
  return [concat $::port_pins $more]
}

# Farthest register of a list from the mean at the slow corner, in ps, with its pin
proc farthest {pins} {
  set mean [mean_clock_arrival clk slow]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Repair the clock slew at the leaves
# Sign-off holds clock pins to 60 ps at the typical corner. The leaf whose sinks were over (70.8 ps at 14 pins
# of the issue interface in run lancers_oc-15) was a port-register leaf driven by a BUFx4 across 78 um, where
# the slow corner reads 94 ps. Each leaf driver with a sink over ECO_CLOCK_SLEW_PS at the slow corner takes the
# smallest larger buffer that brings every sink under it, keeping the registers on port paths within the
# window and the setup and hold shortfall where they were. The masters tried are given, and the registers on
# port paths are ::wide_pins.
proc eco_clock_leaf_slew {limit window masters} {
  set ::eco_clock_limit $limit
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne "" && [lsearch -exact $drivers [get_full_name $driver]] < 0} {
      lappend drivers [get_full_name $driver]
    }
  }
  foreach name $drivers {
    set driver [get_pins $name]
    set inst [get_cells -of_objects $driver]
    set ::eco_net [get_nets -of_objects $driver]
    set ::eco_sinks [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects $::eco_net \
      -filter "direction == input"]] -filter "direction != input || lib_pin_name != CLK"]
    set ::eco_setup [setup_shortfall]
    set ::eco_hold [hold_shortfall_through $::eco_sinks]
    set ::eco_window [expr {max($window, abs([lindex [farthest $::wide_pins] 0]))}]
    set before [net_worst_slew $::eco_net]
    set old [get_property $inst ref_name]
    try_masters $inst $masters {
      expr {[setup_shortfall] >= $::eco_setup - 0.1 && [hold_shortfall_through $::eco_sinks] >= $::eco_hold - 0.1 &&
        abs([lindex [farthest $::wide_pins] 0]) <= $::eco_window + 0.1 ?
        -max([net_worst_slew $::eco_net], $::eco_clock_limit) : ""}}
    puts [format "eco: clock leaf %s (%s to %s) slew %.1f to %.1f ps" $name $old [get_property $inst ref_name] $before \
      [net_worst_slew $::eco_net]]
  }
}
