# Clock gate handling

# List the clock gates with the registers each one drives
proc clock_gates_report {} {
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks 0
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      set sinks [llength [$net getITerms]]
      incr sinks -1
    }
    puts "clock gate [$inst getName] drives $sinks pins"
    incr gates
  }
  puts "clock gates: $gates"
  return $gates
}

# Clock each gate early by the tree that it will drive
# Before the tree is built, every clock pin sees the ideal clock. The gate stands at the root of its own branch,
# so its enable loses that branch's insertion delay once the tree exists. Repair sees it now.
proc clock_gates_early_latency {picoseconds} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $pins] > 0} {
    set_clock_latency -$picoseconds $pins
  }
  puts "clock gates: [llength $pins] clocked $picoseconds ps early"
}
