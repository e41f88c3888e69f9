# Collector clock tree completion and timing repair

# Time the placed collector on its built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the dispatch select registers one tree level early
# Each select register drives 512 multiplexers across the collector through a buffer tree, and its paths to the
# dispatch pins are the collector's longest. Hung on the net above its leaf, it is clocked about 25 ps before the
# registers' mean at SS, within the 5% of the period that port registers may stray from it. A register that
# would stray further goes back to its leaf.
source $::env(COMMON_DIR)/clock_tree.tcl
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {u_dispatch.select*} [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $clock_pin disconnect
  $clock_pin connect $parent
  lappend leaves [list $inst $leaf $parent]
}
estimate_parasitics -placement
foreach corner {slow fast} {
  set mean($corner) [mean_clock_arrival clk $corner]
}
foreach entry $leaves {
  lassign $entry inst leaf parent
  foreach candidate [get_pins -of_objects [get_nets [$parent getName]]] {
    if {[string map {\\ {}} [get_full_name $candidate]] eq [string map {\\ {}} "[$inst getName]/CLK"]} {
      set pin $candidate
    }
  }
  set early [expr {$mean(slow) - [clock_tree_arrival $pin slow]}]
  set early_fast [expr {$mean(fast) - [clock_tree_arrival $pin fast]}]
  if {max(abs($early), abs($early_fast)) > 0.04 * 909} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    set net $leaf
  } else {
    set net $parent
  }
  puts [format "clock tree: %s on %s, %.1f ps before the mean at SS and %.1f ps at FF" [$inst getName] \
    [$net getName] $early $early_fast]
}
estimate_parasitics -placement

# Slow the bank read inputs in their own port buffers
# The read data's capture registers stand behind four clock tree levels, so each input fell 10 to 50 ps short of
# hold at FF, and repair gave it a delay cell of its own beside the port buffer. Each port buffer that falls short
# becomes the smallest delay cell that covers the margin instead, which costs no cell and little area.
set margin $::env(HOLD_SLACK_MARGIN)
set buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {rd_data\[*} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      lappend buffers [get_cells [$inst getName]]
    }
  }
}
foreach master {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
  set short {}
  foreach inst $buffers {
    if {[get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min] < $margin} {
      lappend short $inst
    }
  }
  foreach inst $short {
    replace_cell $inst $master
  }
  puts "hold: [llength $short] of the read data's port buffers made $master"
  set buffers $short
}
estimate_parasitics -placement

source $::env(COMMON_DIR)/cts_post.tcl
