# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP COLUMNS
# Each bump column gets a VDD and a VSS strap on M9, their centre lines 4 um either side of the pad
# centre, so every 16 um pad lands on the strap of its own net. pdngen's offset places a strap's
# centre line (the M8 straps' centres lie at the core edge plus their offset). The offset once took
# away another 0.8 um, and the bump map's feed points then lay on the straps' edges, where sign-off
# found no wire (top_full_2).
set columns {}
set handle [open $::env(FLOW_DIR)/top/bumps.csv]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match net,* $line]} continue
  lassign [split $line ,] net x y pad
  dict set columns $x 1
}
close $handle
set columns [lsort -real [dict keys $columns]]
set bump_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set core_left [lindex [ord::get_core_area] 0]
set m9_offset [expr {[lindex $columns 0] - 4.0 - $core_left}]

# CORE GRID
# Rails on M1 and M2 and M5 straps serve the top's own rows. M8 and M9 carry the supply over the
# whole die and reach the rails and the partitions' M5 pins through via stacks. The M8 straps follow
# the supply plan (flow/lib/supply_plan.tcl), on whose crossings the partitions' pins lie. At a 10 um
# pitch the lanes' M5 straps are at most 5 um from a stack; at 20 um with full-length strap pins the
# top's drop read 11.8% (top_full_3).
source $::env(FLOW_DIR)/lib/supply_plan.tcl
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 6.4 -pitch $bump_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The via stacks from M5 to M8 take a cut pitch of 0.078 um, since pdngen's default spaces its V6 and
# V7 cuts closer than the kit's 0.046 um. M8 to M9 takes 0.114 um for V8's 0.057 um. A stack of the
# full 1.6 um of an M8 strap left an M6 pad 1.536 um tall, where the kit allows 0.64 um (M6.W.2 at
# every stack, top_full_2); four rows of cuts leave 0.288 um, and the kit's deck found no M6.W.2 on a
# 180 x 100 um window of that grid.
set stack_rows 4
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring their supply as M5 pins, which the M8 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {eq_lane eq_estimator} -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen

# PARTITION PINS UNDER THE STRAPS
# Every supply pin box of a partition must lie under an M8 strap of its own net, or the partition's
# pin phase (its setup.tcl) no longer matches this floorplan.
proc check_partition_supply_pins {} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst getOrient] ne "R0"} {
        error "check_partition_supply_pins: [$inst getName] is not placed R0, which this check reads"
      }
      lassign [$inst getLocation] origin_x origin_y
      set boxes 0
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set left [expr {[$geometry xMin] + $origin_x}]
          set right [expr {[$geometry xMax] + $origin_x}]
          set bottom [expr {[$geometry yMin] + $origin_y}]
          set top [expr {[$geometry yMax] + $origin_y}]
          set covered 0
          foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            error "check_partition_supply_pins: [$inst getName] $net_name pin box at ([expr {$left / 1000.0}], [expr {$bottom / 1000.0}]) lies under no M8 strap of its net"
          }
          incr boxes
        }
      }
      puts "check_partition_supply_pins: [$inst getName] $net_name $boxes pin boxes under M8 straps"
    }
  }
}
check_partition_supply_pins
