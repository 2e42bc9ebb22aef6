source flow/common.tcl

# Each corner's view is written in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output. The views leave
# out the port driver, which write_timing_model would add to every arc.
set corner $::env(CORNER)
set ::block_view 1
set ::clock_tree_built 1
read_libraries $corner
read_db $build/final.odb
read_constraints
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The extraction reaches the timer only through a SPEF: extracted in the
# session and not read back, the wires carried no delay, and the lane's view
# gave an insertion delay of 212.7 ps against 322.0 ps read from the SPEF
# (runs lane-12 and top-11).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $build/abstract_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract.lef
}
