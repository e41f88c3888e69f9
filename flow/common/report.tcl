# Level summary after a stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
source $::env(COMMON_DIR)/clock_gates.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set summary [open $::env(REPORT_SUMMARY) w]

proc summary_line {channel text} {
  puts $text
  puts $channel $text
}

# Count cells by kind and threshold voltage
set cells 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Count taps, and leave fill and decap out of utilization as the plan does
  if {[regexp {^TAPCELL} [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $flavours(SL) / max($cells, 1)}]

# Time at the slow corner for setup and the fast corner for hold
# A routed stage gives its extracted parasitics (REPORT_SPEF) and is timed on its built tree. Before the
# tree, the clock gates are clocked early as in placement.
if {[info exists ::env(REPORT_SPEF)]} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  clock_gates_early_latency $::env(CLOCK_GATE_EARLY_PS)
  estimate_parasitics -placement
}
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

summary_line $summary "stage $::env(REPORT_STAGE)"
summary_line $summary [format "cells %d (%.1f um2), macros %d (%.1f um2), taps %.1f um2" $cells $cell_area $macros $macro_area $physical_area]
summary_line $summary [format "core %.2f x %.2f um, utilization %.2f%%" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}] $utilization]
summary_line $summary [format "threshold voltages: LVT %d, RVT %d, SLVT %d (%.1f%%)" $flavours(L) $flavours(R) $flavours(SL) $slvt_share]
summary_line $summary [format "setup at slow: worst slack %.1f ps, TNS %.1f ps; hold at fast: worst slack %.1f ps" $setup_worst $setup_tns $hold_wns]

# Describe the worst setup paths
summary_line $summary "worst setup paths at slow (slack ps, logic depth, start, end):"
set seen {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub {/[A-Z]+$} $start {} start_register
  set pair "$start_register $end"
  if {[llength $seen] >= 12} {
    break
  }
  set key [regsub -all {\[[0-9]+\]} $pair {[*]}]
  if {$key in $seen} {
    continue
  }
  lappend seen $key
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      incr depth
    }
  }
  summary_line $summary [format "  %7.1f %3d  %s -> %s" [get_property $path slack] $depth $start $end]
}
close $summary

# Keep one row for the run table
set row [open $::env(REPORT_ROW) w]
puts $row [format "%.3f,%.3f,%.3f,%.1f,%d,%.2f,%.1f" [expr {$setup_worst / 1000.0}] [expr {$setup_tns / 1000.0}] [expr {$hold_wns / 1000.0}] [expr {$cell_area + $physical_area + $macro_area}] $cells $utilization $slvt_share]
close $row
