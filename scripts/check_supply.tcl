# Supply connection check

# Read the database named by CHECK_ODB
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL supply: set CHECK_ODB to an existing database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# Find supply pins that no supply net reaches
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  puts "FAIL supply pins: [llength $loose] unconnected, first [lrange $loose 0 4]"
  incr failures
} else {
  puts "PASS supply pins: every supply pin is on a supply net of its kind"
}

# Check that each supply net is one connected grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name} result] || $result == 0} {
    puts "FAIL grid $name: check_power_grid reports a broken grid"
    incr failures
  } else {
    puts "PASS grid $name: connected"
  }
}

puts "supply check: $failures failed"
exit [expr {$failures > 0}]
