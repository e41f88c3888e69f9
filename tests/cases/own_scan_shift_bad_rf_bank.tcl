# Damaged bank for the scan shift check

# Run from the project's root with BAD_SOURCE and BAD_ODB in the environment. The scan enable of the first flop
# behind scan_in[3] is tied low. The chain still traces from port to port, so only the simulation finds the fault,
# and it must find it on chain 3 alone.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# Find a constant low net
set low_net NULL
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set low_net [[$inst findITerm L] getNet]
    break
  }
}
if {$low_net eq "NULL"} {
  puts "bad: no tie-low cell"
  exit 1
}

# Tie the scan enable of the flop behind scan_in[3] low
set net [[$block findBTerm {scan_in[3]}] getNet]
set flop NULL
while {$flop eq "NULL"} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$flop eq "NULL"} {
    set net $next
  }
}
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low_net
puts "bad: scan enable of [$flop getName] tied low"

write_db $::env(BAD_ODB)
