# Top supply pins

# Keep the supply pins on M9 only
# pdngen makes pin shapes of every grid shape that reaches the die's edge, as the M1 and M2 rails and the banks'
# M8 straps do there. The top is fed from above on M9, so each supply pin is made again from its M9 shapes.
set top_layer [[ord::get_db_tech] findLayer M9]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set kept {}
  set removed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr removed
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $kept {
    odb::dbBox_create $bpin $top_layer {*}$box
  }
  $bpin setPlacementStatus FIRM
  puts "supply pins: [$bterm getName] keeps [llength $kept] shapes on M9 and loses $removed below"
}
