# Collector clock tree completion and timing repair

# Time the placed collector on its built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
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
