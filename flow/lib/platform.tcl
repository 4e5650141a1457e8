# PLATFORM FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# The first flavour gives flops, ties and clock buffers.
set vt_flavours {L R SL}
set primary_vt [lindex $vt_flavours 0]

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# LIBERTY BY CORNER
proc corner_libs {process} {
  global lib_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  return $libs
}

set corner_process {slow SS fast FF}
set sequential_lib $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib

# MACROS
# The kit has one typical view of each memory, so both corners read it.
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeram_256x128 fakeram_256x64}
proc macro_lef {name} { return $::lef_dir/$name.lef }
proc macro_lib {name} { return $::lib_dir/$name.lib }

# CELL CHOICE
# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set synthesis_dont_use [concat $dont_use_cells {SDF* ICG*}]
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set clock_gate_cell ICGx1_ASAP7_75t_$primary_vt
