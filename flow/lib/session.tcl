source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Liberty tables of the kit carry output-pin timing groups that OpenSTA ignores, and a few
# XOR arcs differ between the slow and fast views.
suppress_message STA 1212
suppress_message STA 1111

# PHYSICAL VIEWS
proc read_physical {} {
  global tech_lef cell_lefs macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach name $macro_masters {
    read_lef [macro_lef $name]
  }
  foreach {name lef} [partition_views lef] {
    read_lef $lef
  }
}

# TIMING VIEWS
proc read_timing {} {
  global corner_process macro_masters
  define_corners {*}[dict keys $corner_process]
  dict for {corner process} $corner_process {
    foreach lib [corner_libs $process] {
      read_liberty -corner $corner $lib
    }
    foreach name $macro_masters {
      read_liberty -corner $corner [macro_lib $name]
    }
    foreach {name lib} [partition_views $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Hardened partitions of a top level, as {name file} pairs for one view.
proc partition_views {view} {
  global partitions
  set views {}
  foreach {name level} $partitions {
    set dir [file dirname $::env(BUILD_DIR)]/$level
    if {$view eq "lef"} {
      lappend views $name $dir/abstract/$name.lef
    } else {
      lappend views $name $dir/abstract/${name}_$view.lib
    }
  }
  return $views
}

# PARASITICS
proc set_parasitic_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um. The tree runs on M5 (19 ohm/um), so estimate it there,
  # or at the figures that a level's setup gives.
  if {[info exists ::clock_wire_rc]} {
    set_wire_rc -clock {*}$::clock_wire_rc
  } else {
    set_wire_rc -clock -layer M5
  }
}

# CONSTRAINTS
# Every warning while the SDC is read is an error, so a constraint that matches nothing stops the flow.
proc read_constraints {} {
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  set sdc $::env(SDC_FILE)
  if {![file readable $sdc]} {
    error "constraints: $sdc cannot be read"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $sdc stopped: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $log "\n"] {(?i)warning}]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading $sdc:\n[join $warnings \n]"
  }
}

proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc load_stage {odb} {
  read_timing
  read_db $odb
  read_constraints
  set_parasitic_estimates
  apply_dont_use
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}
