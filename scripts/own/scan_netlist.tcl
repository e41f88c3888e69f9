# Scan netlist and chain table of a level

# Run by scan_shift.sh with OWN_LEVEL, OWN_ODB, OWN_DIR, OWN_CELL_NAMES and OWN_CLOCK_GATE_MODEL in the environment.
# OWN_PARTITIONS may list MASTER CHAIN_TABLE pairs whose chains are followed through that master's instances.
set failures 0

proc fail {message} {
  global failures
  puts "scan-netlist: FAIL $message"
  incr failures
}

foreach name {OWN_LEVEL OWN_ODB OWN_DIR OWN_CELL_NAMES OWN_CLOCK_GATE_MODEL} {
  if {![info exists ::env($name)]} {
    puts "scan-netlist: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(OWN_ODB) $::env(OWN_CELL_NAMES) $::env(OWN_CLOCK_GATE_MODEL)] {
  if {![file exists $file]} {
    puts "scan-netlist: FAIL $file is missing"
    exit 1
  }
}
set directory $::env(OWN_DIR)

# Read the database and write its netlist
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(OWN_LEVEL)} {
  puts "scan-netlist: FAIL $::env(OWN_ODB) holds [$block getName], not $::env(OWN_LEVEL)"
  exit 1
}
write_verilog $directory/netlist.v
puts "scan-netlist: wrote $directory/netlist.v, [llength [$block getInsts]] instances"

# Read the chain tables of partitions
set partition_chains [dict create]
if {[info exists ::env(OWN_PARTITIONS)]} {
  foreach {master table} $::env(OWN_PARTITIONS) {
    if {![file exists $table]} {
      puts "scan-netlist: FAIL the chain table $table of $master is missing"
      exit 1
    }
    set channel [open $table]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^chain ([0-9]+) ([0-9]+) ([0-9]+) ([01])$} $line -> input output length invert]} {
        dict set partition_chains $master $input [list $output $length $invert]
      }
    }
    close $channel
    puts "scan-netlist: $master chains from $table, [llength [dict keys [dict get $partition_chains $master]]] of them"
  }
}

# Read the names of the cells that the Liberty models cover
set channel [open $::env(OWN_CELL_NAMES)]
set modelled [dict create]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set modelled $name 1
  }
}
close $channel

# Group a master's signal pins into buses
proc master_ports {master} {
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      if {[dict exists $ports $base]} {
        lassign [dict get $ports $base] direction low high
        dict set ports $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      } else {
        dict set ports $base [list $direction $bit $bit]
      }
    } else {
      dict set ports $name [list $direction "" ""]
    }
  }
  return $ports
}

# Write models for the masters that Liberty leaves out
set template_channel [open $::env(OWN_CLOCK_GATE_MODEL)]
set template [read $template_channel]
close $template_channel
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set stubs [open $directory/stubs.v w]
foreach name [lsort [dict keys $masters]] {
  set master [[ord::get_db] findMaster $name]
  set ports [master_ports $master]
  if {[dict exists $modelled $name]} {
    continue
  } elseif {[regexp {^ICG} $name]} {
    puts $stubs [regsub -all {\mCELL\M} $template $name]
    puts "scan-netlist: clock gate model for $name ([dict get $masters $name] instances)"
  } elseif {[$master isBlock] || [dict size $ports] == 0} {
    puts $stubs "module $name ("
    puts $stubs "  [join [dict keys $ports] ",\n  "]\n);"
    dict for {port shape} $ports {
      lassign $shape direction low high
      puts $stubs "  $direction [expr {$low eq "" ? "" : "\[$high:$low\] "}]$port;"
    }
    puts $stubs "endmodule\n"
    puts "scan-netlist: [expr {[$master isBlock] ? "black box" : "empty model"} ] for $name ([dict get $masters $name] instances)"
  } else {
    fail "no model for $name"
  }
}
close $stubs

# Follow a net through buffers, inverters and lockup latches to scan inputs, ports and partition pins
proc chain_sinks {net inverted depth} {
  set found {}
  if {$depth > 40} {
    return [list [list loop [$net getName] $inverted]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $iterm $inverted]
      }
    } elseif {[regexp {^SDF} $master_name] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV|DLL|DHL)} $master_name] && $pin in {A D}} {
      set through [expr {[string match INV* $master_name] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_sinks [$output getNet] $through [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN"}]]
    }
  }
  return [list NULL 0]
}

# Trace every chain from its scan input
set chains {}
set scan_flops 0
set on_chain [dict create]
set index 0
while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set length 0
  set invert 0
  set end ""
  set through {}
  while {$net ne "NULL"} {
    set sinks {}
    foreach sink [chain_sinks $net 0 0] {
      lassign $sink kind object inverted
      if {$kind eq "port" && ![string match scan_out* $object]} {
        continue
      }
      lappend sinks $sink
    }
    if {[llength $sinks] != 1} {
      set end "[llength $sinks] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $sinks 0] kind object inverted
    set invert [expr {$invert ^ $inverted}]
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$object getName]]} {
        set end "a loop at [$object getName]"
        break
      }
      dict set on_chain [$object getName] $index
      incr length
      lassign [output_net $object] net flop_inverts
      set invert [expr {$invert ^ $flop_inverts}]
    } elseif {$kind eq "port"} {
      regexp {\[([0-9]+)\]} $object -> output
      set end port
      break
    } elseif {$kind eq "block"} {
      set inst [$object getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$object getMTerm] getName]
      if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> partition_input] || ![dict exists $partition_chains $master_name $partition_input]} {
        set end "partition [$inst getName] pin $pin"
        break
      }
      lassign [dict get $partition_chains $master_name $partition_input] partition_output partition_length partition_invert
      incr length $partition_length
      set invert [expr {$invert ^ $partition_invert}]
      lappend through "[$inst getName]:$partition_input"
      set net [[$inst findITerm "scan_out\[$partition_output\]"] getNet]
    } else {
      set end "a loop of buffers at [$net getName]"
      break
    }
  }
  if {$end eq "port" && $length == 0} {
    fail "chain $index reaches scan_out\[$output\] through no flop"
  } elseif {$end eq "port"} {
    lappend chains [list $index $output $length $invert $through]
    puts "scan-netlist: chain $index to scan_out\[$output\], $length flops, [expr {$invert ? "inverting" : "not inverting"}][expr {[llength $through] ? " through [join $through {, }]" : ""}]"
  } elseif {[string match "partition *" $end]} {
    lappend chains [list $index "" 0 0 $end]
    puts "scan-netlist: chain $index enters $end, a black box here, after $length flops"
  } else {
    fail "chain $index is broken after $length flops: $end"
  }
  incr index
}
if {$index == 0} {
  fail "the level has no scan_in port"
}

# Every scan flop lies on a chain
set off_chain {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
if {[llength $off_chain] > 0} {
  fail "[llength $off_chain] of $scan_flops scan flops are on no chain: [lrange $off_chain 0 4]"
}

# Write the chain table for a level above
set table [open $directory/chains.txt w]
foreach chain $chains {
  lassign $chain input output length invert
  if {$output ne ""} {
    puts $table "chain $input $output $length $invert"
  }
}
close $table

# Write the bench's ports and chains
set include [open $directory/level.svh w]
set clocks {}
set shapes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
  if {$bit eq ""} {
    dict set shapes $base [list [$bterm getIoType] "" ""]
  } elseif {[dict exists $shapes $base]} {
    lassign [dict get $shapes $base] direction low high
    dict set shapes $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
  } else {
    dict set shapes $base [list [$bterm getIoType] $bit $bit]
  }
}
dict for {port shape} $shapes {
  lassign $shape direction low high
  set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
  if {$direction eq "INPUT"} {
    switch -glob -- $port {
      test_mode - scan_en - *rst_n - *resetn { set value "'1" }
      default { set value "'0" }
    }
    if {$port in {clk hclk}} {
      lappend clocks $port
    }
    puts $include "logic ${range}$port = $value;"
  } else {
    puts $include "wire ${range}$port;"
  }
}
if {[llength $clocks] == 0} {
  fail "the level has no clk or hclk port"
}
puts $include "\ntask automatic drive_clocks(input logic level);"
foreach clock $clocks {
  puts $include "  $clock = level;"
}
puts $include "endtask\n"
set checked [lsearch -all -inline -not -index 1 $chains ""]
set count [llength $checked]
puts $include "localparam int CHAINS = $count;"
puts $include "localparam int BLACK_BOX_CHAINS = [expr {[llength $chains] - $count}];"
# Icarus takes no unpacked array parameter, so each column is a function of the chain's number
set columns {chain_input 0 chain_output 1 chain_length 2 chain_invert 3}
foreach {function column} $columns {
  puts $include "function automatic int $function\(int chain\);"
  puts $include "  case (chain)"
  set number 0
  foreach chain $checked {
    puts $include "    $number: return [lindex $chain $column];"
    incr number
  }
  puts $include "    default: return -1;"
  puts $include "  endcase"
  puts $include "endfunction\n"
}
set longest 0
foreach chain $checked {
  set longest [expr {max($longest, [lindex $chain 2])}]
}
puts $include "localparam int LONGEST = $longest;"
close $include

puts "scan-netlist: [llength $chains] chains, $count to simulate, $scan_flops scan flops"
if {$failures > 0 || $count == 0} {
  puts "scan-netlist: FAIL"
  exit 1
}
puts "scan-netlist: PASS"
