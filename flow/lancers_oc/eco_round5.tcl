# Top ECO timing and plan, fifth round: the last misses on the fourth round's routed top
# The route moves wires beside the ones that it makes, so a plan met on the wires before it can leave a few
# endpoints short after it. This round repairs on the fourth round's routed and extracted layout: the flow's hold
# buffers and delay cells off failing setup paths, larger cells for setup, slew and the clock leaves, repeaters
# on the straight way along nets whose far loads stay over the slew limit, hold with chains of the two smaller
# delay cells in two passes with the macros' own margin at their pins, and a buffer after each delay cell that
# drives its pins over the slew limit. Every net that it touches keeps the guides that it had where they reach
# its pins (ECO_KEEP_GUIDES in eco_route.tcl).

source $::env(TOP_FLOW_DIR)/eco_session.tcl
source $::env(TOP_FLOW_DIR)/eco_clock.tcl
set clock_window $::env(ECO_PORT_WINDOW)
set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set slew_limit [expr {(1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) * $max_slew}]
set wide_pins [port_path_registers]
eco_report "before"

eco_remove_delay_cells {hold*}
eco_resize_setup 2 40
eco_resize_slew_drivers $slew_limit
eco_resize_slew $slew_limit
eco_repeat_slew $slew_limit eco5_slew_repeater
eco_report "slew"
eco_clock_leaf_slew $clock_slew_limit $clock_window \
  {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
eco_report "clock slew"

set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
foreach pass {1 2} {
  eco_repair_hold $slew_limit eco5_hold${pass}_delay * $hold_cells
  set hold_margin $::env(ECO_MACRO_HOLD_MARGIN)
  eco_repair_hold $slew_limit eco5_macro_hold${pass}_delay u_collector/* $hold_cells
  eco_repair_hold $slew_limit eco5_sram_hold${pass}_delay u_staging_buffer.* $hold_cells
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
eco_buffer_delay_outputs $slew_limit eco5_delay_output_buffer
eco_report "planned"
lassign [farthest $wide_pins] offset pin
puts [format "eco: farthest register on a port path %+.1f ps at %s" $offset $pin]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -violators

set ::plan [lmap command $::plan {expr {[lindex $command 0] eq "eco_buffer" ? [lreplace $command 0 0 eco_insert] : $command}}]
eco_write_plan $::env(ECO_PLAN)
exit
