# Own drop experiment on a level's supply grid in OpenROAD, used to design the grid; it is no sign-off
# figure. It sets every partition instance's power (PARTITION_WATTS, e.g. "eq_lane 0.043 eq_estimator
# 0.045") and spreads LEVEL_WATTS over the level's own cells by area, feeds the net at the power
# table's M9 points (SOURCES, a generated power table) or, without it, at the level's own pins, and
# reports the worst drop of NET. Sheet resistances are the platform's setRC.tcl figures per um times
# each layer's minimum width in the kit's technology LEF; M8 and M9 have none there and take M7's.
#   DB=build/top/2_floorplan.odb NET=VSS PARTITION_WATTS="eq_lane 0.043 eq_estimator 0.045" \
#     SOURCES=signoff/eq_top.power.toml openroad -no_init -no_splash -exit tests/probes/grid_drop.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set partition_watts [expr {[info exists ::env(PARTITION_WATTS)] ? $::env(PARTITION_WATTS) : {}}]
set level_watts [expr {[info exists ::env(LEVEL_WATTS)] ? $::env(LEVEL_WATTS) : 0.0}]
set area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $partition_watts [$master getName]]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $partition_watts [$master getName]]
  } elseif {![$master isBlock] && $level_watts > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$level_watts * [$master getWidth] * double([$master getHeight]) / $area}]
  }
}
set net_name $::env(NET)
if {[info exists ::env(SOURCES)]} {
  # The level's pins become wires, and the power table's points become the only pin.
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set handle [open $::env(SOURCES)]
  set inside 0
  set points 0
  while {[gets $handle line] >= 0} {
    if {[string match "sources.$net_name *" $line]} {
      set inside 1
    } elseif {$inside && [string match "\]*" $line]} {
      set inside 0
    } elseif {$inside && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
      set x [expr {round($x * 1000)}]
      set y [expr {round($y * 1000)}]
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
      incr points
    }
  }
  close $handle
  if {$points == 0} {
    error "grid_drop: no $net_name points in $::env(SOURCES)"
  }
  $pin setPlacementStatus FIRM
}
analyze_power_grid -net $net_name -voltage_file $net_name.voltage.csv
