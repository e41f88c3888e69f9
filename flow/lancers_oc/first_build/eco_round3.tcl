# Kept for the record, outside the build and CI: this plan names cells of the first build's top (runs lancers_oc-15 to
# -19, RTL before commit d255abc) and runs only at commit 7ac0ee9, whose mk/top.mk has its make target
# (eco3-lancers_oc) and the ECO round files that it sources.
#
# Top ECO plan, third round: take the second round's setup repeaters out again
# The second round put chains of repeaters along the reset into banks 1 and 3 and along one of the write bus's
# feedback wires, planned on the extracted wire that each replaced. Routed, their short nets took detours through
# the north channel: the reset's three stages took 104, 115 and 78 ps over 81.5 fF where its one wire had taken
# 204 ps over 41.4 fF, and setup at SS fell from -73.7 to -162.8 ps (run lancers_oc-16). This plan removes every
# such repeater, the last of a chain first, so that each wire is routed whole again; the rest of the second
# round stays.
read_db $::env(ECO_INPUT_ODB)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco2_setup_repeat* [$inst getName]]} {
    lappend names [list [$inst getName] [[$inst getMaster] getName]]
  }
}
if {![llength $names]} {
  error "eco: no setup repeater of the second round in $::env(ECO_INPUT_ODB)"
}
set channel [open $::env(ECO_PLAN) w]
foreach entry [lsort -decreasing -dictionary -index 0 $names] {
  puts $channel [list eco_remove {*}$entry]
}
close $channel
puts "eco: [llength $names] setup repeaters to take out"
