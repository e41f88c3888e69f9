# Partition views for the top
# Run from the project's root with VIEW_LEVEL, VIEW_ODB, VIEW_CORNER (slow, typical or fast) and
# VIEW_DIR in the environment. Each corner runs in a session of its own, because with several corners loaded
# write_timing_model gives every view the slow corner's clock to output.

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7
set flavour [dict get {slow SS typical TT fast FF} $corner]

# Read the corner's Liberty
foreach vt {L R SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${flavour}_nldm_$release.lib.gz
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${flavour}_nldm_220123.lib
}
if {$level eq "rf_bank"} {
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
}
read_db $::env(VIEW_ODB)

# Give the cuts the kit's via resistances
# The technology LEF has none, and sign-off's extraction sets these, so the views see the same via stacks.
set channel [open $kit/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $channel

# Extract the routed layout and read the result back
# extract_parasitics leaves the timer's nets unannotated, so without the SPEF every wire would time as
# zero and each arc would lose its wire delay (up to 175 ps on rf_bank's read data at the slow corner).
# ASAP7 has one set of extraction rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
file mkdir $::env(VIEW_DIR)
set spef $::env(VIEW_DIR)/${level}_$corner.spef
write_spef $spef
read_spef $spef

# Read the functional constraints without driving cells
# write_timing_model counts a port's driving cell into that port's arcs, and the top counts its own driver
# again, so no port is driven here. The test controls stay free, so that the view carries the shift paths
# too. The constraints follow the parasitics, so that the port budgets count from the registers' mean
# arrival on the extracted wires.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::env(FLOW_TEST_CONTROLS_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Time the routed layout on its built tree
# The SPEF is read again, because a load set after it is not timed until then.
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_parasitic_annotation
report_clock_properties
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

# Write the timing view
# The view carries no derate, since write_timing_model sets them aside while it writes.
set view $::env(VIEW_DIR)/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view
puts "views: wrote $view"

# Write the abstract once, allowing the flips in X and Y that the top's corners use
if {$corner eq "typical"} {
  set lef $::env(VIEW_DIR)/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  regsub "(\n  FOREIGN $level \[^\n\]*\n)" $text "\\1  SYMMETRY X Y ;\n" text
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "views: wrote $lef"
}
