# Netlist and estimated parasitics of one level for flat timing

# Run by flat_timing.sh with OWN_LEVEL, OWN_ODB and OWN_DIR in the environment. With OWN_ESTIMATE set, the wires are
# estimated from the placement with the kit's layer figures and written as OWN_DIR/LEVEL.estimated.spef, for which
# OWN_LIBERTY lists the Liberty files.
foreach name {OWN_LEVEL OWN_ODB OWN_DIR} {
  if {![info exists ::env($name)]} {
    puts "flat-inputs: FAIL $name is not set"
    exit 1
  }
}
set level $::env(OWN_LEVEL)
if {![file exists $::env(OWN_ODB)]} {
  puts "flat-inputs: FAIL $::env(OWN_ODB) is missing"
  exit 1
}
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "flat-inputs: FAIL $::env(OWN_ODB) holds [$block getName], not $level"
  exit 1
}

# Write the netlist without the cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OWN_DIR)/$level.v
puts "flat-inputs: wrote $::env(OWN_DIR)/$level.v from $::env(OWN_ODB)"

# Estimate the wires of a placed level
if {[info exists ::env(OWN_ESTIMATE)]} {
  foreach liberty $::env(OWN_LIBERTY) {
    read_liberty $liberty
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(OWN_DIR)/$level.estimated.spef
  puts "flat-inputs: wrote $::env(OWN_DIR)/$level.estimated.spef from the placement"
}
