# Netlist and cell stubs for the scan port proof

# Run by proof.sh in openroad with PROOF_LEVEL, PROOF_ODB and PROOF_DIR in the environment. It writes the level's
# netlist without physical cells, and stubs for the cells that Liberty does not model. A stub registers each input,
# so that the proof compares it, and drives each output from a register, which the proof leaves free.
set level $::env(PROOF_LEVEL)
set directory $::env(PROOF_DIR)

proc fail {message} {
  puts "scan-proof-netlist: FAIL $message"
  exit 1
}

if {![file exists $::env(PROOF_ODB)]} {
  fail "$::env(PROOF_ODB) is missing"
}
read_db $::env(PROOF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$::env(PROOF_ODB) holds [$block getName], not $level"
}

# Gather a master's signal ports as buses
proc master_ports {master} {
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    set base $name
    set bit ""
    regexp {^(.+)\[([0-9]+)\]$} $name -> base bit
    if {$bit eq ""} {
      dict set ports $base [list $direction "" ""]
    } elseif {[dict exists $ports $base]} {
      lassign [dict get $ports $base] direction low high
      dict set ports $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
      dict set ports $base [list $direction $bit $bit]
    }
  }
  return $ports
}

# Write the netlist without the cells that have no signal pin
set physical {}
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach name [dict keys $used] {
  set master [[ord::get_db] findMaster $name]
  if {[dict size [master_ports $master]] == 0} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $directory/netlist.v
puts "scan-proof-netlist: wrote $directory/netlist.v from $::env(PROOF_ODB)"

# Write a stub for each macro, partition and clock gate
# A partition's scan inputs carry the top's scan inputs by design, so its stub leaves them out of the comparison,
# and asserts that its test controls are low, which the partition's own proof assumes.
set stubs [open $directory/stubs.v w]
foreach name [lsort [dict keys $used]] {
  set master [[ord::get_db] findMaster $name]
  set ports [master_ports $master]
  if {!([$master isBlock] || [regexp {^ICG} $name]) || [dict size $ports] == 0} {
    continue
  }
  set inputs {}
  set outputs {}
  set declarations {}
  dict for {port shape} $ports {
    lassign $shape direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $range$port;"
    if {$direction eq "input"} {
      lappend inputs $port $range
    } elseif {$direction eq "output"} {
      lappend outputs $port $range
    }
  }
  set clock ""
  foreach {port range} $inputs {
    if {$range eq "" && ($clock eq "" || [string match -nocase *clk* $port])} {
      set clock $port
    }
  }
  puts $stubs "module $name ([join [dict keys $ports] {, }]);"
  puts $stubs [join $declarations "\n"]
  foreach {port range} $inputs {
    if {[$master isBlock] && $port eq "scan_in"} {
      continue
    }
    puts $stubs "  reg ${range}seen_$port;"
    puts $stubs "  always @(posedge $clock) seen_$port <= $port;"
  }
  foreach {port range} $outputs {
    if {$port eq "GCLK"} {
      puts $stubs "  assign GCLK = CLK;"
      continue
    }
    puts $stubs "  reg ${range}held_$port;"
    puts $stubs "  always @(posedge $clock) held_$port <= held_$port;"
    puts $stubs "  assign $port = held_$port;"
  }
  if {[dict exists $ports scan_en] && [dict exists $ports test_mode]} {
    puts $stubs "  always @* assert (!scan_en && !test_mode);"
  }
  puts $stubs "endmodule\n"
  puts "scan-proof-netlist: stub for $name ([dict get $used $name] instances)"
}
close $stubs
puts "scan-proof-netlist: PASS"
