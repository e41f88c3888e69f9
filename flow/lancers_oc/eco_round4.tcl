# Top ECO timing and plan, fourth round
# It starts from the third round's routed top (variant eco3). Sign-off of that layout (run lancers_oc-17) left
# setup at SS -67.2 ps on the test-injection and write-age nets into banks 3 and 1 and on the reset, 38 pins
# over the slew limit, and clock slew 61.8 ps at TT at four head-entry registers. Their common cause is the
# route, not the plan: a net of 130 um from a repeater to its loads took 417 um of wire, most of it on M2 to M7
# in the crowded channel north of the collector, and some of the second round's far-load buffers, planned on
# the collector, were legalized into the channels 30 um away. This round takes the hold buffers off the failing
# paths where hold allows, names the long nets of every failing path and slew miss so that the route session
# gives them guides of their own along one Manhattan way on M6 and M7 (eco_guides.tcl), and judges every later
# repair on the wire of those guides: larger cells for setup and slew, a larger clock leaf, and hold, with
# ECO_MACRO_HOLD_MARGIN at the macros' pins as in the second round. (Flat timing read hold at the collector's
# pins 21 ps below its view, bank 1's rd_data[469] in run lancers_oc-17; a margin of 25 ps there took delay
# cells whose outputs, on the collector's 23 fF pins, reached 497 ps at SS in a trial.) New long nets of the
# plan take guides too; every other net that the plan touches keeps the guides that it had (ECO_KEEP_GUIDES
# in eco_route.tcl).

source $::env(TOP_FLOW_DIR)/eco_session.tcl
source $::env(TOP_FLOW_DIR)/eco_clock.tcl
source $::env(TOP_FLOW_DIR)/eco_tree.tcl
set clock_window $::env(ECO_PORT_WINDOW)
set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set slew_limit [expr {(1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) * $max_slew}]
set wide_pins [port_path_registers]
lassign [farthest $wide_pins] offset pin
puts [format "eco: farthest register on a port path %+.1f ps at %s" $offset $pin]
eco_report "before"

# Bring late registers on port paths toward the mean, ahead of the setup and hold repairs that see the moved clock
# The second round's clock repeaters on the branch of the load-return registers, modelled on shares of the
# extracted wire, did not bring those registers forward in its route (run lancers_oc-27); this step shortens
# the branch's own detour instead, on nets of a few microns, and sizes the leaves in place.
# The branch goes first: larger leaves on its net, tried first in a trial, load the net that the others share,
# and left hold at -17.1 ps where it had been -4.8 ps on the base layout.
eco_tree_shortcut $wide_pins $clock_window
eco_late_leaf_resize $wide_pins $clock_window {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
eco_report "late registers"

# Take the hold buffers off the failing setup paths, judged on the extracted wires
eco_remove_delay_cells
eco_report "delay cells"

# Name the long nets of failing paths and slew misses for guides of their own, timed on the guides' wire
eco_guide_timed $slew_limit $::env(ECO_GUIDE_REACH)
eco_report "guided"

# Repair setup and slew by larger cells
# A buffer among a net's far loads would stand at the end of the same wire, so slew is left to larger drivers
# and to the guides.
eco_resize_setup 2 40
eco_resize_slew_drivers $slew_limit
eco_report "slew drivers"
eco_resize_slew $slew_limit
eco_report "slew"

# Repair the clock slew at the leaves
# ECO_CLOCK_SLEW_PS at the slow corner stands for sign-off's 60 ps at the typical one: the second round sized
# the head-entry leaf to 70.3 ps at SS, and it read 61.8 ps at TT.
eco_clock_leaf_slew $clock_slew_limit $clock_window \
  {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
eco_report "clock slew"

# Repair hold, with margins of their own at the macros' pins
# In trials of this plan the outputs of HB4xp67 and HB3xp67 reached 364 and 499 ps at SS, over the slew limit,
# so chains of up to three of the two smaller delay cells serve instead. A second pass takes the endpoints whose
# hold a cell of the first moved: a cell on one load of a net leaves the other loads a lighter net.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
foreach pass {1 2} {
  eco_repair_hold $slew_limit eco4_hold${pass}_delay * $hold_cells
  set hold_margin $::env(ECO_MACRO_HOLD_MARGIN)
  eco_repair_hold $slew_limit eco4_macro_hold${pass}_delay u_collector/* $hold_cells
  eco_repair_hold $slew_limit eco4_sram_hold${pass}_delay u_staging_buffer.* $hold_cells
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
eco_report "planned"
lassign [farthest $wide_pins] offset pin
puts [format "eco: farthest register on a port path %+.1f ps at %s" $offset $pin]

# Name the long nets of the plan too, and write every name into the plan
eco_guide_nets $::env(ECO_GUIDE_REACH)
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -violators

# Every buffer keeps the net that the plan gave it
set ::plan [lmap command $::plan {expr {[lindex $command 0] eq "eco_buffer" ? [lreplace $command 0 0 eco_insert] : $command}}]
eco_write_plan $::env(ECO_PLAN)
exit
