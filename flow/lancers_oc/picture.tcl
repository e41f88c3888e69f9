# Layout picture of the top
# Run with PICTURE_ODB and PICTURE_SVG in the environment; convert the SVG to PNG afterwards.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 2.5
set width [expr {[$die dx] / double($units) * $scale}]
set height [expr {[$die dy] / double($units) * $scale}]

proc box {rect fill {stroke none} {opacity 1.0}} {
  global units scale height
  set x [expr {[$rect xMin] / double($units) * $scale}]
  set y [expr {$height - [$rect yMax] / double($units) * $scale}]
  set w [expr {([$rect xMax] - [$rect xMin]) / double($units) * $scale}]
  set h [expr {([$rect yMax] - [$rect yMin]) / double($units) * $scale}]
  return [format {<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s" stroke="%s" fill-opacity="%.2f"/>} \
    $x $y [expr {max($w, 0.4)}] [expr {max($h, 0.4)}] $fill $stroke $opacity]
}

set out [open $::env(PICTURE_SVG) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} $width $height]
puts $out [format {<rect x="0" y="0" width="%.0f" height="%.0f" fill="white" stroke="black"/>} $width $height]

# Draw the placement blockages
foreach blockage [$block getBlockages] {
  puts $out [box [$blockage getBBox] "#f4c7c3"]
}

# Draw the standard cells by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    continue
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set colour "#1a5fb4"
  } elseif {[string match *_SL $name]} {
    set colour "#c01c28"
  } else {
    set colour "#63a0d6"
  }
  puts $out [box [$inst getBBox] $colour]
}

# Draw the macros with their names
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set rect [$inst getBBox]
  set colour [dict get {rf_bank "#d5d0c8" operand_collector "#c8d5c8" fakeregfile_64x64 "#e5c07b" droop_thermal_monitor "#9141ac"} [$master getName]]
  puts $out [box $rect $colour "#444444" 0.85]
  regsub {^u_staging_buffer\.g_sram\\?\[([0-9])\\?\]\.u_sram$} [$inst getName] {s\1} label
  set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $units * $scale}]
  set y [expr {$height - ([$rect yMin] + [$rect yMax]) / 2.0 / $units * $scale}]
  set size [expr {[$master getName] eq "fakeregfile_64x64" || [$master getName] eq "droop_thermal_monitor" ? 9 : 16}]
  puts $out [format {<text x="%.1f" y="%.1f" font-family="DejaVu Sans" font-size="%d" text-anchor="middle">%s</text>} $x $y $size $label]
}

# Draw the signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out [box $shape "#e01b24"]
    }
  }
}
puts $out "</svg>"
close $out
