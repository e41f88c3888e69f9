# Detailed route, checks and fill of an ECO round, sourced by the ECO scripts after their global route

# Nets named in a detailed router's violation report
proc violation_nets {file} {
  set nets {}
  set channel [open $file]
  foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $channel]] {
    foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $channel
  return $nets
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Route the whole layout in detail
# Every other net keeps its guides and wires, and the router may move them where the new wires need room. A net
# that the router rips up with the wires it read from the database can find no access point at a pin
# (DRT-1231), although it routes from scratch. The session then adds that pin's name, its net and the nets of the
# last pass's violations to eco_no_access.txt, leaves eco_retry beside it and stops, and the make rule starts the
# next attempt (ECO_ATTEMPT) in a new session. Attempts 2 to 4 take away the wires of every net listed so far and
# of every net that reaches a pin of a listed name on a sequential cell; the fifth routes every signal and clock
# net afresh along its guides, and a stop there ends the rule. On the collector the stops were at flops' scan-enable
# pins, then, with those nets taken away, at a scan-in pin (runs operand_collector-21 and -22); each retry that
# named nets alone stopped at a new flop of the same kind, and the full re-route moved every wire and lost the
# round's timing. A retry inside the stopped session does not serve either, since the router keeps that
# attempt's state.
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set last_attempt 5
if {$attempt < 1 || $attempt > $last_attempt} {
  error "eco: attempt $attempt is outside 1 to $last_attempt"
}
set no_access $::env(RESULTS_DIR)/eco_no_access.txt

# The pin names and nets that earlier attempts listed, as {pins nets}
proc read_no_access {file} {
  set pins {}
  set names {}
  if {![file exists $file]} {
    return [list $pins $names]
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[regexp {^pin (\S+)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {^net (\S+)$} $line -> name]} {
      lappend names $name
    } else {
      close $channel
      error "eco: $file has a line that is neither a pin nor a net: $line"
    }
  }
  close $channel
  return [list [lsort -unique $pins] [lsort -unique $names]]
}

lassign [read_no_access $no_access] listed_pins listed_names
if {$attempt >= $last_attempt} {
  set named [lmap net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set net
  }]
  destroy_wires $named
  puts "eco: attempt $attempt, [llength $named] signal and clock nets lose their wires"
} elseif {$attempt > 1} {
  if {![llength $listed_pins]} {
    error "eco: attempt $attempt, but $no_access lists no pin"
  }
  set named {}
  foreach name $listed_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $no_access names $name, which is not a net"
    }
    lappend named $net
  }
  set listed [llength $named]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in $listed_pins && [[[$iterm getInst] getMaster] isSequential]} {
        lappend named $net
        break
      }
    }
  }
  set named [lsort -unique $named]
  destroy_wires $named
  puts "eco: attempt $attempt, [llength $named] nets lose their wires: $listed that earlier attempts named and those\
    on a sequential cell's pin named [join $listed_pins {, }]"
}
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete {*}[glob -nocomplain $report $report-*.rpt]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  if {$attempt >= $last_attempt ||
      ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin]} {
    error $message
  }
  set named [list [[[$block findInst $inst_name] findITerm $pin] getNet]]
  set passes [lsort -dictionary [glob -nocomplain $report-*.rpt]]
  if {[llength $passes]} {
    set named [concat $named [violation_nets [lindex $passes end]]]
  }
  set names [lsort -unique [concat $listed_names [lmap net $named {$net getName}]]]
  set pins [lsort -unique [concat $listed_pins [list $pin]]]
  set channel [open $no_access w]
  foreach name $pins {
    puts $channel "pin $name"
  }
  foreach name $names {
    puts $channel "net $name"
  }
  close $channel
  close [open $::env(RESULTS_DIR)/eco_retry w]
  error "eco: attempt $attempt, the route stopped at $inst_name/$pin; [llength $pins] pin names and [llength $names]\
    nets are listed for the next attempt"
}
write_db $::env(RESULTS_DIR)/eco_routed.odb
set channel [open $report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $violations violations after detailed routing"
if {$violations} {
  error "eco: the detailed route leaves $violations violations"
}

# Every signal net with two or more pins has wires
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: [$net getName] has no wires"
    incr open
  }
}
if {$open} {
  error "eco: $open nets without wires"
}

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
