yosys -import

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES
set slow_libs [corner_libs SS]
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}
foreach name $macro_masters {
  read_liberty -lib -overwrite [macro_lib $name]
}

# READ
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# HIERARCHY
# The multipliers keep their own modules through ABC, which maps them faster there than in the flat
# netlist. OpenROAD flattens them when it links the design.
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module
}

# GENERIC SYNTHESIS
# This is the coarse and fine script of Yosys's synth without its early check passes, which ran for
# more than 15 minutes on the estimator's multiplier schedule before flattening. The kit's adder map
# gives slow carry chains at this clock, so adders stay generic for ABC.
yosys proc

# REGISTER COPIES
# Copies of one register that serve different places hold the same value, and wreduce and opt_merge
# would fold them into one flop. Their drivers are kept here and again once techmap has split them
# into bits, and wreduce leaves kept cells alone.
foreach register $register_copies {
  setattr -set keep 1 w:$register %ci1:+\$dff
}

flatten
opt_expr
opt_clean
opt -nodffe -nosdff
fsm
opt
wreduce a:keep %n
peepopt
opt_clean
alumacc
share
opt
memory -nomap
opt_clean
opt -fast -full
memory_map
opt -full
techmap
foreach register $register_copies {
  setattr -set keep 1 w:$register %ci1:+\$_DFF_P_
}
opt -fast
opt -purge

# Registers take the name of the signal they drive, so later stages and equivalence can find them.
yosys rename -wire

# CLOCK GATES
# Enable banks of 8 flops or more move behind an ICG whose test enable the scan step joins to scan_en_i.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
opt_clean

# FLOPS
set dont_use_args {}
foreach pattern $synthesis_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/lib/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH BUFFERS
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# REPORTS
tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $sequential_lib {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
