# Partition hold under its minimum input delays

# Run from the project's root in openroad, with HOP_LEVEL, HOP_MODE, HOP_CORNER, HOP_ODB, HOP_SPEF, HOP_LIBERTY and
# HOP_SDC in the environment. It times one routed partition alone at one corner and prints its worst hold slack, the
# worst from its inputs and the count of input endpoints short of hold.
set tag "hop-hold: $::env(HOP_LEVEL) $::env(HOP_MODE) $::env(HOP_CORNER):"

proc stop {message} {
  global tag
  puts "$tag FAIL $message"
  exit 1
}

# Read the libraries, the layout and its parasitics
suppress_message STA 1212
foreach liberty $::env(HOP_LIBERTY) {
  if {![file exists $liberty]} {
    stop "$liberty is missing"
  }
  read_liberty $liberty
}
foreach file [list $::env(HOP_ODB) $::env(HOP_SPEF) $::env(HOP_SDC)] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
read_db $::env(HOP_ODB)
read_spef $::env(HOP_SPEF)
puts "$tag read $::env(HOP_ODB) and $::env(HOP_SPEF)"

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(HOP_SDC)
set_propagated_clock [all_clocks]
puts "$tag constraints $::env(HOP_SDC)"

# Report the worst hold, and the worst from the inputs
set inputs [all_inputs -no_clocks]
set worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
set ends [find_timing_paths -path_delay min -from $inputs -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
if {[llength $ends] == 0} {
  stop "no hold path starts at an input"
}
set input_worst [get_property [lindex $ends 0] slack]
set short 0
foreach path $ends {
  if {[get_property $path slack] < 0} {
    incr short
  }
}
set first [lindex $ends 0]
puts [format "%s worst hold %.1f ps" $tag $worst]
puts [format "%s worst hold from an input %.1f ps, %s to %s, %d of %d input endpoints short" $tag $input_worst \
  [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]] $short [llength $ends]]
report_checks -path_delay min -from $inputs -format full_clock_expanded -digits 1
