# Grid stacks through M6

# Cap the grid's single-column stacks from M5 to M8 at eight cuts
# pdngen fills each 1.6 um or 0.96 um M8 row over a bank or a staging SRAM with cuts, so the M6 landing of
# every M5-to-M8 stack stands 1.536 um or 0.912 um tall, across the layer's direction, where the kit allows
# 0.64 um (M6.W.2). Eight cuts at 0.078 um make a 0.600 um landing. The same eight rows on V7 keep each end cut
# inside the M7 landing of the V6 array, which V7.M7.EN.1 needs.
set block [ord::get_db_block]
set max_rows 8
set m6 [[ord::get_db_tech] findLayer M6]
set insets [dict create]
set replaced 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [set via [$shape getBlockVia]] eq "NULL" || ![$via hasParams]} {
        continue
      }
      set params [$via getViaParams]
      set layers "[[$params getBottomLayer] getName] [[$params getTopLayer] getName]"
      if {$layers ni {{M5 M6} {M6 M7} {M7 M8}} || [$params getNumCutCols] != 1 ||
          [$params getNumCutRows] <= $max_rows} {
        continue
      }

      # Make the eight-row via once
      set name [regsub {_[0-9]+_1_([0-9]+)_([0-9]+)$} [$via getName] "_${max_rows}_1_\\1_\\2"]
      set short [$block findVia $name]
      if {$short eq "NULL"} {
        set short [odb::dbVia_create $block $name]
        $params setNumCutRows $max_rows
        $short setViaParams $params
      }

      # Replace the via in place
      lassign [$shape getViaXY] x y
      set type [$shape getWireShapeType]
      odb::dbSBox_create $swire $short $x $y $type
      odb::dbSBox_destroy $shape
      incr replaced

      # Note how far the V6 array's ends moved in
      if {$layers eq "M6 M7"} {
        set removed [expr {[[$via getViaParams] getNumCutRows] - $max_rows}]
        dict set insets "$x $y" [expr {$removed * ([$params getYCutSize] + [$params getYCutSpacing]) / 2}]
      }
    }
  }
}

# Trim the M6 fill of each stack by the same amount
set trimmed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
        continue
      }
      set key "[expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]"
      if {![dict exists $insets $key]} {
        continue
      }
      set inset [dict get $insets $key]
      odb::dbSBox_create $swire $m6 [$shape xMin] [expr {[$shape yMin] + $inset}] [$shape xMax] \
        [expr {[$shape yMax] - $inset}] [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      incr trimmed
    }
  }
}
puts "grid stacks: $replaced vias cut to $max_rows rows, $trimmed M6 fills trimmed"
