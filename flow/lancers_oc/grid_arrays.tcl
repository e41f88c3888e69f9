# Grid stacks in two arrays

# Give each stack from M5 to M8 under a 1.6 um M8 row a second array of eight cuts
# grid_stacks.tcl left one array of eight cuts (0.6 um) in each row, since an M6 landing may be at most 0.64 um
# tall (M6.W.2). Under the middle rows over a bank, where the sign-off draws the bank's current, those cuts
# carry most of each strap's current: V5, V6 and V7 at eight cuts each come to about 3.5 ohm, which with the
# 3.9 ohm/um of the banks' M5 straps gave 14.0 mV (2.00%) at bank 1 on VDD and 14.2 mV at bank 2 on VSS (run
# lancers_oc-15). Two arrays, each 0.4 um from the row's centre, halve the stack's resistance and keep every
# landing 0.6 um tall: their M6 landings stand 0.2 um apart (M6.S.1 asks 32 nm) and their V6 cuts 0.17 um
# apart (V6.S.1-2-3 asks 45 nm), and both lie inside the row.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr {round(0.4 * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]

# Find the stacks: every place with all three eight-cut vias of a 1.6 um row
set stacks [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [set via [$shape getBlockVia]] eq "NULL"} {
        continue
      }
      set name [$via getName]
      if {[regexp {^(VIA56|via6_7_120_1600|via7_8_120_1600)_8_1_78_78$} $name -> kind]} {
        dict lappend stacks "$net [$shape getViaXY]" [list $kind $shape $swire]
      }
    }
  }
}

# Move each stack down by the offset and copy it up by the offset, its M6 fill too
set doubled [dict create]
set moved_fill 0
dict for {key members} $stacks {
  lassign $key net x y
  if {[lsort [lmap member $members {lindex $member 0}]] ne {VIA56 via6_7_120_1600 via7_8_120_1600}} {
    continue
  }
  foreach member $members {
    lassign $member kind shape swire
    set via [$shape getBlockVia]
    set type [$shape getWireShapeType]
    odb::dbSBox_create $swire $via $x [expr {$y - $offset}] $type
    odb::dbSBox_create $swire $via $x [expr {$y + $offset}] $type
    odb::dbSBox_destroy $shape
  }
  dict set doubled $key 1
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {![dict exists $doubled "$net $x $y"]} {
        continue
      }
      foreach step [list -$offset $offset] {
        odb::dbSBox_create $swire $m6 [$shape xMin] [expr {[$shape yMin] + $step}] [$shape xMax] \
          [expr {[$shape yMax] + $step}] [$shape getWireShapeType]
      }
      odb::dbSBox_destroy $shape
      incr moved_fill
    }
  }
}
puts "grid arrays: [dict size $doubled] stacks under 1.6 um rows in two arrays of eight cuts, $moved_fill M6 fills"
if {![dict size $doubled] || $moved_fill != [dict size $doubled]} {
  utl::error FLW 920 "grid arrays: [dict size $doubled] stacks doubled and $moved_fill M6 fills moved"
}
