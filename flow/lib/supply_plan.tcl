# SUPPLY PLAN
# The top's M8 straps run east-west over the whole die, in pairs of a VSS strap and a VDD strap above
# it, and reach the partitions' M5 straps through via stacks. A partition's supply pins are boxes of
# its M5 straps only where those M8 straps cross them, since that is where the top delivers its
# current: the top's drop analysis takes a partition's current at its pins, and full-length strap pins
# put it at their middles, up to 10 um of 0.12 um M5 from the nearest stack (11.8% of drop in the
# top's first IR run at 20 um strap pitch). The partition's own analysis is fed at the same boxes.
set m8_width 1.6
set m8_spacing 1.2
set m8_pitch 10.0
# Centre of the first VSS strap above the top's core edge; the VDD strap's lies m8_width + m8_spacing
# above it.
set m8_offset 0.98

# The centre lines of one net's M8 straps in a partition's own coordinates, from the phase of the
# first VSS centre line above the partition's origin (its setup.tcl), up to the height given.
proc supply_pin_centres {net phase height} {
  global m8_width m8_spacing m8_pitch
  set first [expr {$net eq "VSS" ? $phase : $phase + $m8_width + $m8_spacing}]
  set first [expr {fmod($first, $m8_pitch)}]
  set centres {}
  for {set centre $first} {$centre < $height} {set centre [expr {$centre + $m8_pitch}]} {
    lappend centres $centre
  }
  return $centres
}
