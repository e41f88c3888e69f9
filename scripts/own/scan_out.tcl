# Receivers of the collector's scan outputs at the top

# Run with OWN_ODB naming the top's database. Each of the collector's scan_out pins must reach only the top's
# scan_out ports, through buffers and inverters alone, since the collector's functional constraints give those
# paths the tester's strobe.
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set collector [$block findInst u_collector]
if {$collector eq "NULL"} {
  puts "own-scan-out: FAIL no u_collector in $::env(OWN_ODB)"
  exit 1
}

# Follow each scan output forward
set pins 0
set ports 0
set failed 0
foreach iterm [$collector getITerms] {
  if {![string match scan_out* [[$iterm getMTerm] getName]]} {
    continue
  }
  incr pins
  set queue [list [$iterm getNet]]
  set reached {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      puts "own-scan-out: FAIL u_collector/[[$iterm getMTerm] getName] drives nothing"
      incr failed
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend reached [$bterm getName]
      } else {
        puts "own-scan-out: FAIL u_collector/[[$iterm getMTerm] getName] reaches port [$bterm getName]"
        incr failed
      }
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {![regexp {^(BUF|INV|HB\d)} [$master getName]]} {
        puts "own-scan-out: FAIL u_collector/[[$iterm getMTerm] getName] reaches [[$load getInst] getName]/[[$load getMTerm] getName] ([$master getName])"
        incr failed
        continue
      }
      lappend queue [[[$load getInst] findITerm Y] getNet]
    }
  }
  if {![llength $reached]} {
    puts "own-scan-out: FAIL u_collector/[[$iterm getMTerm] getName] reaches no scan_out port"
    incr failed
  }
  incr ports [llength $reached]
}
if {$pins == 0} {
  puts "own-scan-out: FAIL u_collector has no scan_out pin"
  exit 1
}
puts "own-scan-out: $pins scan_out pins of u_collector reach $ports scan_out ports through buffers and inverters alone"
if {$failed} {
  puts "own-scan-out: FAIL $failed receivers that are not the top's scan_out ports"
  exit 1
}
puts "own-scan-out: PASS"
