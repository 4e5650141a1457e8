source $::env(FLOW_DIR)/lib/session.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_route.odb

# ROUTED ECO
# A level with an eco.tcl of its own repairs the routed database first (flow/lib/eco.tcl).
set eco_file $::env(FLOW_DIR)/$::env(LEVEL)/eco.tcl
if {[file exists $eco_file]} {
  source $::env(FLOW_DIR)/lib/violations.tcl
  source $::env(FLOW_DIR)/lib/eco.tcl
  source $eco_file
}

# FILL
# Plain fillers only, since a decap cell placed after routing can break spacing to the wires. Each
# flavour needs its own, because a gap takes the threshold implant of its neighbours.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
set physical_only [concat $fillers $tap_cell]
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# PARASITICS
# The fillers go again in this session only, so that the figures below count logic cells.
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner [dict keys $corner_process] {
  read_spef -corner $corner $build_dir/6_final.spef
}

# THRESHOLD VOLTAGE ECO
# The last hold and slew misses on the extracted parasitics are mended by swapping threshold voltage
# flavours, which keeps every footprint and wire. The cell nearest the endpoint of a short path
# becomes one step slower, and the driver of a slow edge one step faster. The swaps are found in this
# session, where extraction has already dropped the router's patches, and applied to the saved
# database in a session of their own. Sign-off's own extraction read hold 3 ps worse than this one
# on the lane, and slew up to 5 ps higher (lane_full_3), hence the margins.
set eco_hold_margin 3.0
set eco_slew_limit 310.0
set flavour_order {SL L R}

proc flavour_step {master step} {
  if {![regexp {^(.*_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $::flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavour_order]} {
    return ""
  }
  return $stem[lindex $::flavour_order $index]
}

proc swap_instance {inst master} {
  set db_inst [sta::sta_to_db_inst $inst]
  $db_inst swapMaster [[ord::get_db] findMaster $master]
  dict set ::eco_swaps [$db_inst getName] $master
}

# The data path of the worst hold path to a pin, from its endpoint back, without flops and gates.
proc hold_path_cells {pin} {
  utl::teeStringBegin
  report_checks -path_delay min -to $pin -format full
  set text [utl::teeStringEnd]
  set cells {}
  foreach line [split [lindex [split [string map {"data arrival time" \x01} $text] \x01] 0] "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> name port master]} {
      if {![regexp {^(SDF|DFF|ICG)} $master]} {
        set cells [linsert $cells 0 [[sta::find_pin $name/$port] instance]]
      }
    }
  }
  return $cells
}

set eco_swaps {}
for {set round 1} {$round <= 6} {incr round} {
  # Endpoints are taken first, because a swap updates timing and frees the paths found before it.
  set count 0
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
    -group_path_count 500 -endpoint_path_count 1] {get_property $path endpoint}]
  foreach endpoint $endpoints {
    foreach inst [hold_path_cells $endpoint] {
      set slower [flavour_step [get_property $inst ref_name] 1]
      if {$slower ne ""} {
        swap_instance $inst $slower
        incr count
        break
      }
    }
  }
  puts "eco: hold round $round, $count cells one flavour slower"
  if {!$count} {
    break
  }
}

set_max_transition $eco_slew_limit [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
set count 0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name port]} {
    set net [get_nets -of_objects [sta::find_pin $name/$port]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [$driver instance]
    set faster [flavour_step [get_property $inst ref_name] -1]
    if {$faster ne ""} {
      swap_instance $inst $faster
      incr count
    }
  }
}
puts "eco: $count drivers of slow edges one flavour faster"
puts "figure: eco_swaps [dict size $eco_swaps]"

set handle [open $report_dir/6_final_swaps.txt w]
dict for {name master} $eco_swaps {
  puts $handle [list $name $master]
}
close $handle
set apply_script {
  read_db $::env(BUILD_DIR)/6_final.odb
  set handle [open $::env(BUILD_DIR)/reports/6_final_swaps.txt]
  while {[gets $handle line] >= 0} {
    lassign $line name master
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  close $handle
  write_db $::env(BUILD_DIR)/6_final.odb
  write_def $::env(BUILD_DIR)/6_final.def
  write_verilog -remove_cells $::env(PHYSICAL_ONLY) $::env(BUILD_DIR)/6_final.v
}
if {[dict size $eco_swaps]} {
  set script_file $report_dir/6_final_swaps.tcl
  set handle [open $script_file w]
  puts $handle $apply_script
  close $handle
  set ::env(PHYSICAL_ONLY) $physical_only
  exec openroad -no_init -no_splash -exit $script_file >@ stdout 2>@ stderr
}

# REPORTS
check_constrained
set report_stage 6_final
source $::env(FLOW_DIR)/lib/report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.txt

# GDS
# KLayout reads the DEF with the kit's layer map and LEF files named here in full, so no path depends
# on the folder of the DEF. At the top, each partition's own final GDS is read in first, so the top's
# GDS draws the partitions as their libraries do (sign-off's lvs compares each cell with its library:
# as empty cells they failed, top_full_2). Each GDS read replaces a cell of the same name: a standard
# cell drawn in a partition's GDS and again in the kit's gets one copy of its shapes, and via cells of
# the same name are defined alike in every level's DEF. Cells without layout are allowed only for the
# memories, which the kit ships as abstracts.
set lef_files [concat [list $tech_lef] $cell_lefs [lmap name $macro_masters {macro_lef $name}]]
set gds_files {}
foreach {name lef} [partition_views lef] {
  lappend gds_files [file dirname [file dirname $lef]]/6_final.gds
}
lappend gds_files {*}[lmap vt $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set stream_script {
import re
import sys
import klayout.db as db

tech_file, def_file, out_file, top_name, allow_empty = sys.argv[1:6]
lef_files = sys.argv[6].split()
gds_files = sys.argv[7].split()

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
read_options = db.LoadLayoutOptions()
read_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for gds in gds_files:
    layout.read(gds, read_options)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(allow_empty, cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
result.write(out_file)
print(f"gds: {result.cells()} cells written to {out_file}")
sys.exit(1 if errors else 0)
}
set gds_allow_empty [expr {[info exists gds_allow_empty] ? $gds_allow_empty : {fake.*}}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set gds_file $build_dir/6_final.gds
set partial_file $build_dir/6_final.partial.gds
file delete -force $gds_file $partial_file
if {[catch {exec $python - $platform_dir/KLayout/asap7.lyt $build_dir/6_final.def $partial_file $design $gds_allow_empty \
    $lef_files $gds_files << $stream_script 2>@1} message]} {
  puts $message
  error "gds: streaming failed"
}
puts $message
file rename -force $partial_file $gds_file
