# Partition abstract and timing view for one corner
# Run from the project's root with ABSTRACT_LEVEL, ABSTRACT_ODB, ABSTRACT_CORNER (slow, typical or fast) and
# ABSTRACT_DIR in the environment. Each corner runs in a session of its own, because with several corners
# loaded write_timing_model gives every view the slow corner's clock to output.

set level $::env(ABSTRACT_LEVEL)
set corner $::env(ABSTRACT_CORNER)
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
read_db $::env(ABSTRACT_ODB)

# Read the level's constraints with the test controls free
# The view then carries the shift paths too. The clock port gets an ideal driver, because write_timing_model
# counts the clock's driving cell into every arc.
set ::env(FLOW_TEST_CONTROLS_FREE) 1
read_sdc constraints/$level/func.sdc
set_drive 0 [get_ports clk]
source $kit/setRC.tcl

# Time the placed or routed database
if {[file exists $::env(ABSTRACT_DIR)/$level.spef]} {
  read_spef $::env(ABSTRACT_DIR)/$level.spef
} else {
  estimate_parasitics -placement
}
# Propagate the clock once the tree is built, so that the arcs carry its insertion delay
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view
file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# Drop the clock tree paths of a level without a tree
# write_timing_model takes the unbuffered clock net's delay (2.4 ns at the slow corner on a bank) as the
# block's insertion delay even with an ideal clock. Until the tree exists both levels time the clock as ideal.
if {!$tree_built} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set tree_path {\n      timing\(\) \{\n        timing_sense : positive_unate;\n        timing_type : (?:min|max)_clock_tree_path;\n(?:        [^\n]*\n)*?      \}}
  set dropped [regsub -all $tree_path $text {} text]
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: dropped $dropped clock tree paths from the $corner view"
}
# Write the abstract once, allowing the flips in X and Y that the top's corners use
if {$corner eq "typical"} {
  set lef $::env(ABSTRACT_DIR)/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  regsub "(\n  FOREIGN $level \[^\n\]*\n)" $text "\\1  SYMMETRY X Y ;\n" text
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}
puts "abstract: wrote the $corner view of $level in $::env(ABSTRACT_DIR)"
