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

# Read the functional constraints without a driving cell on the clock
# write_timing_model counts the clock port's driving cell into every arc, so the clock is left undriven here.
# The test controls stay free, so that the view carries the shift paths too.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set clocks [get_ports -quiet clk]
  set driven {}
  foreach port $ports {
    if {[lsearch -exact $clocks $port] < 0} {
      lappend driven $port
    }
  }
  views_set_driving_cell {*}[lrange $args 0 end-1] $driven
}
set ::env(FLOW_TEST_CONTROLS_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Time the routed layout on its extracted parasitics and built tree
# ASAP7 has one set of extraction rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_properties
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

# Write the timing view
file mkdir $::env(VIEW_DIR)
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
