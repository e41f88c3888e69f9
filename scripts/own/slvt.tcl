# SLVT share of a level's cells

# Run from the project's root with OWN_LEVEL in the environment. The level's final database is read where it exists,
# else its placed one, unless OWN_ODB names another.
set limit_pct 25.0

if {![info exists ::env(OWN_LEVEL)]} {
  puts "own-slvt: FAIL OWN_LEVEL is not set"
  exit 1
}
set level $::env(OWN_LEVEL)
if {[info exists ::env(OWN_ODB)]} {
  set odb $::env(OWN_ODB)
} elseif {[file exists build/$level/final.odb]} {
  set odb build/$level/final.odb
} else {
  set odb build/$level/placed.odb
}
if {![file exists $odb]} {
  puts "own-slvt: FAIL $level: $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
puts "own-slvt: $level from $odb"

# Count the standard cells with signal pins by threshold voltage
# Macros, partitions, taps, fillers and decaps are left out, because they carry no logic.
set cells 0
set area 0.0
array set count {L 0 R 0 SL 0}
array set vt_area {L 0.0 R 0.0 SL 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  incr count($vt)
  set vt_area($vt) [expr {$vt_area($vt) + $cell_area}]
  incr cells
  set area [expr {$area + $cell_area}]
}
if {[llength $unknown] > 0} {
  puts "own-slvt: FAIL $level: [llength $unknown] cells of no known threshold voltage: [lsort -unique $unknown]"
  exit 1
}
if {$cells == 0} {
  puts "own-slvt: FAIL $level: no standard cell found"
  exit 1
}

# Report each flavour and judge the SLVT share
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts [format "own-slvt: %-4s %7d cells %6.2f%%, %9.2f um2 %6.2f%% of the area" $name $count($vt) \
    [expr {100.0 * $count($vt) / $cells}] $vt_area($vt) [expr {100.0 * $vt_area($vt) / $area}]]
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit_pct} {
  puts [format "own-slvt: FAIL %s: SLVT is %.2f%% of %d cells, above %.0f%%" $level $share $cells $limit_pct]
  exit 1
}
puts [format "own-slvt: PASS %s: SLVT is %.2f%% of %d cells, at most %.0f%%" $level $share $cells $limit_pct]
