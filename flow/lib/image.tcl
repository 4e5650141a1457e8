read_db $::env(BUILD_DIR)/3_place.odb

# Boxes of the placed level for image.py, one "kind x0 y0 x1 y1" line each, in microns.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $::env(BUILD_DIR)/reports/image_boxes.txt w]

proc write_box {handle kind box} {
  global unit
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

write_box $handle die [$block getDieArea]
write_box $handle core [$block getCoreArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    write_box $handle macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      write_box $handle macro_pin [$iterm getBBox]
    }
  } elseif {[string match TAPCELL* $name]} {
    continue
  } elseif {[string match SDF* $name]} {
    write_box $handle flop [$inst getBBox]
  } elseif {[string match ICG* $name]} {
    write_box $handle clock_gate [$inst getBBox]
  } elseif {[regexp {^(BUF|INV)} $name]} {
    write_box $handle buffer [$inst getBBox]
  } else {
    write_box $handle logic [$inst getBBox]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      write_box $handle pin $box
    }
  }
}
close $handle
