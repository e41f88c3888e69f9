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

# Write the timing view, its checks as tables over the input edge
# The view carries no derate, since write_timing_model sets them aside while it writes.
# write_timing_model makes each setup and hold check at the edge that the constraints give the input, one
# value a check. The top drives the inputs over long wires with edges up to its 320 ps limit, and behind each
# write-data input of the bank stands a delay cell whose delay at the slow corner grows from about 130 ps at
# an ideal edge to over 210 ps at a 250 ps edge, so a check made at an ideal edge read up to 90 ps short of
# flat timing. The model is therefore written once for each edge in view_slews (ps), with every data input
# given that edge, and each check becomes a table over the constrained pin's transition, which the top's timer
# interpolates at the edge that it computes. The tables end at the top's limit, which each data input gets as
# its max_transition, so that no edge beyond them is timed. Everything but the checks is written at an ideal
# edge, as before.
set view_slews {0 40 80 160 240 320}
set view_max_slew 320
set view $::env(VIEW_DIR)/${level}_$corner.lib
set data_inputs [all_inputs -no_clocks]
set constraint_pattern {(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]*)"\);\s*\}}
set texts {}
foreach slew $view_slews {
  set_input_transition $slew $data_inputs
  set part $view.edge$slew
  write_timing_model -library_name ${level}_$corner -cell_name $level $part
  set channel [open $part]
  lappend texts [read $channel]
  close $channel
  file delete $part
}
set_input_transition 0 $data_inputs
set base [lindex $texts 0]
set ranges [regexp -all -indices -inline $constraint_pattern $base]
set count [expr {[llength $ranges] / 3}]
if {$count == 0} {
  error "views: no scalar check in the model of $level at $corner"
}
set values {}
foreach text $texts slew $view_slews {
  set found [regexp -all -inline $constraint_pattern $text]
  if {[llength $found] / 3 != $count} {
    error "views: the model at a $slew ps edge has [expr {[llength $found] / 3}] checks, at 0 ps $count"
  }
  set column {}
  foreach {whole edge value} $found { lappend column $value }
  lappend values $column
}
set index [join [lmap slew $view_slews {format %.5f $slew}] ", "]
set merged ""
set from 0
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $ranges [expr {3 * $i}]] start end
  set edge [string range $base {*}[lindex $ranges [expr {3 * $i + 1}]]]
  set row [join [lmap column $values {lindex $column $i}] ", "]
  append merged [string range $base $from [expr {$start - 1}]]
  append merged "${edge}_constraint(view_check_edge) \{\n          values(\"$row\");\n        \}"
  set from [expr {$end + 1}]
}
append merged [string range $base $from end]
set template "  lu_table_template(view_check_edge) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
if {![regsub {\n  lu_table_template\(} $merged "\n$template  lu_table_template(" merged]} {
  error "views: no table template in the model of $level at $corner"
}
set limited [regsub -all "(\n    pin\\(\"\[^\"\]+\"\\) \\{\n      direction : input;\n)" $merged \
  "\\1      max_transition : $view_max_slew;\n" merged]
# The clock and the supply pins keep no limit
set others [lmap port [all_inputs] {
  if {[lsearch -exact $data_inputs $port] >= 0} continue
  get_full_name $port
}]
foreach name [concat $others [lmap net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    $net getName
  }]] {
  set pattern "(\n    pin\\(\"$name\"\\) \\x7b\n      direction : input;\n)      max_transition : $view_max_slew;\n"
  if {[regsub $pattern $merged "\\1" merged]} {
    incr limited -1
  }
}
if {$limited != [llength $data_inputs]} {
  error "views: $limited input pins limited in the model of $level at $corner, the layout has [llength $data_inputs]"
}
# Output arcs at the typical and fast corners carry the early arrival
# write_timing_model gives each output's arc from the clock the late arrival (the bank's rd_data[469] at the
# fast corner: 206.6 ps late, 177.1 ps early, 202.6 ps in the view at the top's load), so the top read hold
# into the collector up to 30 ps better than flat timing. Setup binds at the slow corner, hold at the fast
# one: the slow view keeps the late arrival, and the typical and fast views move each output's clocked arc by
# its early arrival less its late one, rise and fall apart, so that the top's hold checks at those corners
# count from the earliest data. Their setup then reads up to that much better than flat timing; flat timing
# at both corners is the check across the boundary.
proc view_arrival {side edge port} {
  set path [find_timing_paths -path_delay $side -${edge}_to $port]
  if {[llength $path] != 1} {
    return ""
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}
if {$corner ne "slow"} {
  set shifts [dict create]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set early [view_arrival min $edge $port]
      set late [view_arrival max $edge $port]
      if {$early eq "" || $late eq ""} {
        continue
      }
      dict set shifts [get_full_name $port] $edge [expr {$early - $late}]
    }
  }
  set heads [regexp -all -indices -inline "\n    pin\\(\"(\[^\"\]+)\"\\) \\x7b\n      direction : " $merged]
  set moved ""
  set from 0
  set shifted 0
  set largest 0.0
  for {set i 0} {$i < [llength $heads]} {incr i 2} {
    set start [lindex $heads $i 0]
    set name [string range $merged {*}[lindex $heads [expr {$i + 1}]]]
    set end [expr {$i + 2 < [llength $heads] ? [lindex $heads [expr {$i + 2}] 0] - 1 : [string length $merged] - 1}]
    set block [string range $merged $start $end]
    append moved [string range $merged $from [expr {$start - 1}]]
    set from [expr {$end + 1}]
    if {![dict exists $shifts $name] || ![string match "*direction : output;*" $block]} {
      append moved $block
      continue
    }
    set arc [string first "timing_type : rising_edge;" $block]
    if {$arc < 0 || [string first "timing_type : rising_edge;" $block [expr {$arc + 1}]] >= 0} {
      error "views: output $name of $level has [expr {$arc < 0 ? {no} : {more than one}}] arc from the clock"
    }
    foreach edge {rise fall} {
      if {![dict exists $shifts $name $edge]} continue
      set shift [dict get $shifts $name $edge]
      if {![regexp -indices -start $arc "cell_$edge\\(\[^)\]*\\) \\x7b\n\\s*index_1\\(\[^)\]*\\);\n\\s*values\\(\"(\[^\"\]*)\"" \
          $block -> range]} {
        error "views: no cell_$edge table on output $name of $level"
      }
      set row [join [lmap value [split [string range $block {*}$range] ,] {
        format %.5f [expr {[string trim $value] + $shift}]
      }] ,]
      set block [string replace $block {*}$range $row]
      set largest [expr {min($largest, $shift)}]
    }
    incr shifted
    append moved $block
  }
  append moved [string range $merged $from end]
  set merged $moved
  if {$shifted != [dict size $shifts]} {
    error "views: [dict size $shifts] outputs have early and late arrivals, $shifted arcs were moved"
  }
  puts [format "views: %d output arcs moved to the early arrival, the largest by %.1f ps" $shifted $largest]
}

set channel [open $view w]
puts -nonewline $channel $merged
close $channel
puts "views: $count checks tabled over edges of $view_slews ps, $limited inputs limited to $view_max_slew ps"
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
