yosys -import

source flow/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set out build/$design

# TRIALS
# As in the other stages (flow/common.tcl): FLOW_TRIAL names a Tcl file read
# after the level's setup, and FLOW_BUILD the folder. The kit-update ECO's
# sign-off compares its layout with the RTL synthesized this way on the
# updated Liberty (flow/kit_update.tcl). Neither is set in the flow's own
# runs.
if {[info exists ::env(FLOW_TRIAL)]} {
  source $::env(FLOW_TRIAL)
}
if {[info exists ::env(FLOW_BUILD)]} {
  set out $::env(FLOW_BUILD)
  file mkdir $out
}

# LIBRARIES
# Flops come from the LVT sequential view, and logic from LVT and RVT; SLVT is
# left to timing repair so that its share stays under the limit.
set map_libs {}
foreach lib [corner_libs SS] {
  if {[regexp {_(L|R)VT_} $lib]} { lappend map_libs $lib }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

# Delay cells are kept for hold repair.
lappend dont_use_args -dont_use HB*

foreach lib [concat $map_libs $sram_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# READ RTL
set slang_args [list --top $design --keep-hierarchy]
foreach module $black_boxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# The front end hands a black box's generate variables to its instances as
# parameters, which the hardened block does not have.
foreach module $black_boxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# COPIED REGISTERS
# Registers that the RTL copies to share out a fanout would be merged back
# into one; the keep attribute holds them apart. Processes are turned into
# registers first, so that the attribute lands on the register cells.
yosys proc
foreach wires $kept_registers {
  select -set copies {*}$wires {%ci1:+[Q]} t:*dff* %i
  set count [llength [tee -q -s result.string select -list @copies]]
  if {$count == 0} {
    error "kept registers $wires match no register"
  }
  setattr -set keep 1 @copies
  puts "kept $count register cells driving $wires"
}

# COARSE SYNTHESIS
# Adders and counters take the kit flow's Kogge-Stone carry map; the default
# ripple carry put a 32-bit counter at three core cycles.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -run :fine -extra-map $carry_map
synth -top $design -flatten -run fine: -extra-map $carry_map
chformal -remove

# Cells take the name of the register they drive, so that flops keep their
# RTL names through mapping.
yosys rename -wire
opt -purge

# MAPPING
# No adder map: the full adder and half adder cells are slower than the
# gates ABC builds from the same logic.
techmap
opt -fast -purge
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }
abc -script flow/abc.script -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty $flop_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
