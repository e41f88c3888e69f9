# Top with a crowded monitor keep-out for the monitor check

# Run from the project's root with BAD_SOURCE and BAD_ODB in the environment. A buffer is placed in the monitor's
# halo, and a net that does not reach the monitor gets a wire on M3 across it with a via up to M4. The check must
# report both.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set box [[$block findInst u_monitor] getBBox]

# Place a buffer 2 um west of the monitor
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bad_halo_buffer]
$buffer setLocation [expr {[$box xMin] - 2 * $units}] [expr {[$box yMin] + 4 * $units}]
$buffer setPlacementStatus PLACED
puts "bad: bad_halo_buffer placed in the halo"

# Route a foreign net across the monitor
set net [$block findNet rst_n]
set via NULL
foreach candidate [$tech getVias] {
  if {[[$candidate getBottomLayer] getName] eq "M3" && [[$candidate getTopLayer] getName] eq "M4"} {
    set via $candidate
    break
  }
}
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {[$box xMin] - 6 * $units}] $y
$encoder addPoint [expr {[$box xMax] + 6 * $units}] $y
$encoder addTechVia $via
$encoder end
puts "bad: [$net getName] routed on M3 across the monitor, with [$via getName]"

write_db $::env(BAD_ODB)
