# Grid stacks from the rails with six V5 cuts

# Replace the single V5 cut of each stack from the rails to M7 by a row of six
# pdngen joins each M2 rail to the M7 straps by a stack whose V2, V3, V4 and V6 have seven cuts, but whose V5
# has one (11.8 ohm). On the path of the top's worst drop that one cut took 2.9 mV of 13.4 (run lancers_oc-15,
# traced by scripts/ir_trace.py). The stack's M5 and M6 landings are 0.492 and 0.522 um long, so six cuts of
# 24 nm at 78 nm (54 nm apart, V5.S.1-2-3 asks 33) with 11 nm of enclosure (V5.M5.EN.1) fit inside both. A via
# is replaced only where both landings reach past the new row.
set block [ord::get_db_block]
set old_name via5_6_24_32_1_1_78_78
set cols 6
set old [$block findVia $old_name]
if {$old eq "NULL"} {
  utl::error FLW 923 "grid cuts: the grid has no $old_name"
}

# Make the six-cut via
set params [$old getViaParams]
set new_name [regsub {_1_1_} $old_name "_1_${cols}_"]
set new [$block findVia $new_name]
if {$new eq "NULL"} {
  set new [odb::dbVia_create $block $new_name]
  $params setNumCutCols $cols
  $new setViaParams $params
}
set half [expr {([$params getXCutSize] * $cols + [$params getXCutSpacing] * ($cols - 1)) / 2 +
  max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]

# Landings on M5 and M6 by their centres
set landings [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M5 M6}} {
        continue
      }
      set key "$net [[$shape getTechLayer] getName] [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]"
      dict set landings $key [expr {([$shape xMax] - [$shape xMin]) / 2}]
    }
  }
}

# Replace the vias
set replaced 0
set kept 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [$shape getBlockVia] ne $old} {
        continue
      }
      lassign [$shape getViaXY] x y
      set fits 1
      foreach layer {M5 M6} {
        if {![dict exists $landings "$net $layer $x $y"] || [dict get $landings "$net $layer $x $y"] < $half} {
          set fits 0
        }
      }
      if {!$fits} {
        incr kept
        continue
      }
      odb::dbSBox_create $swire $new $x $y [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      incr replaced
    }
  }
}
puts "grid cuts: $replaced stacks take $cols V5 cuts, $kept keep one"
if {!$replaced} {
  utl::error FLW 924 "grid cuts: no V5 replaced"
}
