# Monitor keep-out and supply drop

# Run from the project's root. The top's final database is read where it exists, else its placed one, unless OWN_ODB
# names another. The drop comes from the top's sign-off voltage reports in build/signoff_lancers_oc/ir, unless
# OWN_IR_DIR names another folder.
set halo_um 4.0
set drop_limit_pct 1.5
set keepout_layers {M1 M2 M3 M4 M5}
set monitor_master droop_thermal_monitor
set failures 0

proc verdict {passed message} {
  global failures
  if {$passed} {
    puts "own-monitor: $message"
  } else {
    puts "own-monitor: FAIL $message"
    incr failures
  }
}

# Read the top
if {[info exists ::env(OWN_ODB)]} {
  set odb $::env(OWN_ODB)
} elseif {[file exists build/lancers_oc/final.odb]} {
  set odb build/lancers_oc/final.odb
} else {
  set odb build/lancers_oc/placed.odb
}
if {![file exists $odb]} {
  puts "own-monitor: FAIL $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
puts "own-monitor: lancers_oc from $odb"

set monitors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $monitor_master} {
    lappend monitors $inst
  }
}
if {[llength $monitors] != 1} {
  puts "own-monitor: FAIL [llength $monitors] instances of $monitor_master, one expected"
  exit 1
}
set monitor [lindex $monitors 0]
set box [$monitor getBBox]
set margin [expr {round($halo_um * $units)}]
set x0 [expr {[$box xMin] - $margin}]
set y0 [expr {[$box yMin] - $margin}]
set x1 [expr {[$box xMax] + $margin}]
set y1 [expr {[$box yMax] + $margin}]
puts [format "own-monitor: %s at %.3f %.3f, keep-out %.3f %.3f to %.3f %.3f" [$monitor getName] \
  [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {$x0 / $units}] [expr {$y0 / $units}] \
  [expr {$x1 / $units}] [expr {$y1 / $units}]]

proc in_keepout {bx0 by0 bx1 by1} {
  global x0 y0 x1 y1
  return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

# Cells in the monitor or its halo
set intruders {}
foreach inst [$block getInsts] {
  set other [$inst getBBox]
  if {$inst ne $monitor && [in_keepout [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in the monitor or its $halo_um um halo [join [lrange $intruders 0 4] {, }]"

# Signal wires on M1 to M5 over the monitor or its halo, except on the nets of its own pins
set own_nets {}
foreach iterm [$monitor getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
    lappend own_nets [[$iterm getNet] getName]
  }
}
set routed 0
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  if {[$net getName] in $own_nets} {
    continue
  }
  set path_iterator [odb::dbWirePathItr]
  $path_iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found 0
  while {!$found && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$path_shape cget -layer] getName]]
      }
      set low_layer 0
      foreach layer $layers {
        if {$layer in $keepout_layers} {
          set low_layer 1
        }
      }
      if {$low_layer && [in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend crossing "[$net getName] on [join $layers /]"
        set found 1
        break
      }
    }
  }
}
if {$routed == 0} {
  verdict 0 "no signal wire in $odb, so the routing keep-out could not be checked; only cells were, on a database that is not routed"
} else {
  verdict [expr {[llength $crossing] == 0}] \
    "$routed routed signal nets, [llength $crossing] with wires on M1 to M5 over the keep-out [join [lrange $crossing 0 4] {, }]"
}

# Supply voltage of the sign-off power corner, typical unless the configuration names another
set corner typical
set config [open signoff/lancers_oc.toml]
set section ""
foreach line [split [read $config] "\n"] {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if {$section eq "power" && [regexp {^\s*corner\s*=\s*"([^"]+)"} $line -> named]} {
    set corner $named
  }
}
close $config
set views {typical tt TT tt slow ss SS ss fast ff FF ff}
if {![dict exists $views $corner]} {
  puts "own-monitor: FAIL the power corner $corner has no monitor view"
  exit 1
}
set liberty views/droop_thermal_monitor_[dict get $views $corner].lib
set nominal ""
if {[file exists $liberty]} {
  set channel [open $liberty]
  regexp {nom_voltage\s*:\s*"?([0-9.]+)} [read $channel] -> nominal
  close $channel
}
if {$nominal eq ""} {
  puts "own-monitor: FAIL no nom_voltage in $liberty"
  exit 1
}
puts "own-monitor: drop judged against $nominal V, the $corner corner's supply"

# Drop at the monitor's supply pins from the voltage reports
set ir_dir [expr {[info exists ::env(OWN_IR_DIR)] ? $::env(OWN_IR_DIR) : "build/signoff_lancers_oc/ir"}]
set monitor_name [string map {\\ {}} [$monitor getName]]
set header "Instance,Terminal,Layer,X location,Y location,Voltage"
foreach net {VDD VSS} reference [list $nominal 0.0] {
  set file $ir_dir/$net.voltage.csv
  if {![file exists $file]} {
    verdict 0 "$net: $file is missing"
    continue
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[string trim [lindex $lines 0]] ne $header} {
    verdict 0 "$net: $file does not begin with '$header'"
    continue
  }
  set worst -1.0
  set where ""
  set unparsed 0
  foreach line [lrange $lines 1 end] {
    set fields [split [string trim $line] ","]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      incr unparsed
      continue
    }
    lassign $fields instance terminal layer x y voltage
    if {[string map {\\ {}} $instance] ne $monitor_name} {
      continue
    }
    set drop [expr {100.0 * abs($voltage - $reference) / $nominal}]
    if {$drop > $worst} {
      set worst $drop
      set where "$terminal on $layer at $x $y, $voltage V"
    }
  }
  if {$unparsed > 0} {
    verdict 0 "$net: $unparsed lines of $file could not be read"
  } elseif {$worst < 0} {
    verdict 0 "$net: $file has no voltage for $monitor_name"
  } else {
    verdict [expr {$worst <= $drop_limit_pct}] [format "%s: drop %.3f%% at the monitor's pin %s, at most %.1f%%" $net \
      $worst $where $drop_limit_pct]
  }
}

if {$failures > 0} {
  puts "own-monitor: FAIL $failures findings"
  exit 1
}
puts "own-monitor: PASS"
