# Top level power grid
set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the rows off the die's bottom and top edges
# A row on the die's edge has its outer rail on that edge, where pdngen can place no via, so its tap and edge
# cells would hang on a rail that reaches no grid. The partitions leave only 0.22 um of the die's height, so the
# rows there give way instead, with their tap and edge cells, and the placer starts the top's cells one row in.
set die [$block getDieArea]
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
    continue
  }
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![$inst isPlaced] || !([string match *WELLTAP $type] || [string match ENDCAP* $type])} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax] &&
        [$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr edge_rows
}
puts "grid: $edge_rows rows on the die's edges removed"

# Find a macro's supply pins
# Returns the span of its VDD and VSS pin shapes on one layer, in microns from the instance's lower left corner.
proc supply_span {inst layer_name} {
  set micron [expr {double([[ord::get_db_block] getDefUnits])}]
  set origin [$inst getBBox]
  set low 1e12
  set high -1e12
  set left 1e12
  set right -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if {[$layer getName] ne $layer_name} {
        continue
      }
      set left [expr {min($left, [$shape xMin])}]
      set right [expr {max($right, [$shape xMax])}]
      set low [expr {min($low, [$shape yMin])}]
      set high [expr {max($high, [$shape yMax])}]
    }
  }
  if {$low > $high} {
    utl::error FLW 910 "[$inst getName] has no supply pin on $layer_name"
  }
  return [lmap value [list [expr {$left - [$origin xMin]}] [expr {$low - [$origin yMin]}] \
    [expr {$right - [$origin xMin]}] [expr {$high - [$origin yMin]}]] {expr {$value / $micron}}]
}

# Rails and straps for the top's own cells
# Every connection that places V6 or V7 keeps its cuts 0.078 um apart, since the deck wants 45 nm between
# them (V6.S.1-2-3); pdngen would place them 34 nm apart.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M7 pairs stand 10.8 um apart. With signals on M2 to M7 only, pairs 5.4 um apart, whose stacks take 7% of
# M3 and M5, left the global route with 137 overflowed edges after 45 extra iterations in the channel below the
# collector's south-east corner (run lancers_oc-13), where the dispatch bus's output buffers stand. Those
# buffers also take the top's worst drop, most of it on the 18 nm M1 and M2 rails between pairs (2.04%, run
# lancers_oc-11).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

# Mesh over the whole die
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# Each bank draws about 102 mA over its 35 VDD straps on M5, which are 0.12 um wide (3.9 ohm/um), and the
# sign-off's drop analysis draws that current at the straps' middle. Each M8 row over a bank stands on a stack of
# via arrays down to every strap of its net, and no M6 wire passes such a stack, so the rows are paid in M6
# tracks. A group of four 1.6 um rows (VSS, VDD, VSS, VDD) crosses the straps' middle with VDD right over it;
# pdn_pins.tcl moves the group's east half down by one row, so that VSS stands over the middle there. M8 rows
# with long edges must stand 1.0 um apart, so no narrower pair can straddle the middle. Four more pairs of
# 0.96 um rows at 18 um carry the rest of each strap, so that no strap end lies more than 11 um from a row.
set bank_row_width 1.6
set bank_row_spacing 1.0
set bank_row_pitch 18.0
set bank_outer_width 0.96
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rf_bank"} {
    continue
  }
  lassign [supply_span $inst M5] left low right high
  set middle [expr {($low + $high) / 2.0}]
  set grid bank_[$inst getName]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list [$inst getName]] -obstructions {M6 M7 M8}

  # Add the middle group
  add_pdn_stripe -grid $grid -layer M8 -width $bank_row_width -spacing $bank_row_spacing \
    -pitch [expr {2 * ($bank_row_width + $bank_row_spacing)}] -number_of_straps 2 -starts_with GROUND \
    -offset [expr {$middle - $bank_row_width - $bank_row_spacing}]

  # Add the outer pairs
  foreach step {-2 -1 1 2} {
    set centre [expr {$middle + $step * $bank_row_pitch}]
    add_pdn_stripe -grid $grid -layer M8 -width $bank_outer_width -spacing $bank_row_spacing -pitch $bank_row_pitch \
      -offset [expr {$centre - ($bank_row_spacing + $bank_outer_width) / 2.0}] -number_of_straps 1 -starts_with POWER
  }

  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  puts [format "grid: %s pins' middle at %.3f um" [$inst getName] $middle]
}

# Collector
# The collector's 10 VDD straps on M6 carry about 24 mA. Its grid takes M7 and M8 over from the mesh: M7 pairs
# at the mesh's pitch, one astride the straps' middle, and M8 pairs at the straps' own pitch of 5.4 um, which
# shorten the way along M7. No signal wire uses M8.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "operand_collector"} {
    continue
  }
  lassign [supply_span $inst M6] left low right high
  set middle [expr {($left + $right) / 2.0}]
  set grid collector_[$inst getName]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list [$inst getName]] -obstructions {M7 M8}
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -starts_with POWER \
    -offset [expr {$middle - (0.072 + 0.544) / 2.0 - floor(($middle - 2.0) / 10.8) * 10.8}]
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.2 -starts_with POWER
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  puts [format "grid: %s pins' middle at x %.3f um" [$inst getName] $middle]
}

# Monitor
define_pdn_grid -name monitor -voltage_domains CORE -macro -cells droop_thermal_monitor -obstructions {M8}
add_pdn_connect -grid monitor -layers {M8 M9} -cut_pitch 0.114

# Staging SRAMs
# Each SRAM draws about 13 mA over its 19 VDD straps on M4. One pair of M5 straps stands astride their middle,
# and the grid has its own M8 pairs at 5.4 um, so that the M5 straps carry the current a short way. The grid
# keeps to the SRAM's own outline, so that the mesh's M7 straps still reach the first rows of the channel above
# it. The SRAMs all stand in R0, so the first one sets the offsets for all.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lassign [supply_span $inst M4] left low right high
    break
  }
}
set middle [expr {($left + $right) / 2.0}]
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_64x64 -obstructions {M8}
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -starts_with POWER \
  -offset [expr {$middle - 0.096 - floor(($middle - 0.5) / 2.16) * 2.16}]
add_pdn_stripe -grid staging -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.2 -starts_with POWER
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid staging -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid staging -layers {M8 M9} -cut_pitch 0.114
