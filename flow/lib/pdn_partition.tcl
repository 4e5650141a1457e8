# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5, which are also the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORY GRID
# The memories bring their supplies as M4 bars, which the core straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# VIAS AT THE MEMORY PINS
# The memories' layouts are empty, so sign-off sees only the vias' M4 landings on their supply bars. A
# strap that crosses a memory's pin edge lands vias 0.05 um inside it, 39 nm from the router's wires
# at the pins, where the kit's deck wants 40 (M4.S.2, seen in the top's GDS over lane 0). Supply vias
# within 0.1 um of a memory's pin column are removed; the bars keep their vias on the other straps.
proc remove_pin_edge_vias {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
    if {$xs eq {}} {
      continue
    }
    set xs [lsort -integer $xs]
    set outline [$inst getBBox]
    lappend zones [list [expr {[lindex $xs 0] - $reach}] [$outline yMin] \
      [expr {[lindex $xs end] + $reach}] [$outline yMax]]
  }
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach zone $zones {
          lassign $zone x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  puts "remove_pin_edge_vias: $removed supply vias removed within $reach_um um of [llength $zones] memories' pin columns"
}
remove_pin_edge_vias 0.1

# SUPPLY PINS
# Each supply pin becomes boxes of the M8 strap's width where the top's straps of its net cross the
# partition's M5 straps (Supply plan in flow/lib/supply_plan.tcl). The M5 straps stay whole; only the
# pins shrink. The top's floorplan checks that its straps cover every box.
source $::env(FLOW_DIR)/lib/supply_plan.tcl
proc cut_supply_pins {phase} {
  global m8_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($m8_width / 2.0 * $dbu)}]
  # A clipped box shorter than a quarter of the M8 width is left out.
  set min_overlap [expr {round(0.4 * $dbu)}]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  foreach net_name {VSS VDD} {
    set net [$block findNet $net_name]
    set port [lindex [$net getBTerms] 0]
    set straps {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    set count 0
    foreach strap $straps {
      lassign $strap layer x0 y0 x1 y1
      foreach centre [supply_pin_centres $net_name $phase $height] {
        set centre [expr {round($centre * $dbu)}]
        # A strap that ends under an M8 strap keeps the part that lies under it, if that is at least
        # min_overlap long (the lane's top VDD straps end 0.09 um short of the M8 strap's centre).
        set low [expr {max($centre - $half, $y0)}]
        set high [expr {min($centre + $half, $y1)}]
        if {$high - $low >= $min_overlap} {
          odb::dbBox_create $pin $layer $x0 $low $x1 $high
          incr count
        }
      }
    }
    $pin setPlacementStatus FIRM
    if {$count == 0} {
      error "cut_supply_pins: no pin box left on $net_name"
    }
    puts "cut_supply_pins: $net_name has $count pin boxes on [llength $straps] straps"
  }
}
cut_supply_pins $supply_pin_phase
