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
# so its enable loses that branch's insertion delay once the tree exists. Repair sees it now. A latency set on
# the gate's clock pin would also reach the registers behind it, which the tree balances with the others, so
# theirs is held at zero.
proc clock_gates_early_latency {picoseconds} {
  set gates {}
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    lappend gates [get_pins $name/CLK]
    set gated [get_nets -of_objects [get_pins $name/GCLK]]
    lappend sinks {*}[get_pins -of_objects $gated -filter "direction == input"]
  }
  if {[llength $gates] > 0} {
    set_clock_latency -$picoseconds $gates
    set_clock_latency 0 $sinks
  }
  puts "clock gates: [llength $gates] clocked $picoseconds ps early, [llength $sinks] pins behind them on time"
}
