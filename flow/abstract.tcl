source flow/common.tcl

# Each corner's view is written in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output.
set corner $::env(CORNER)
read_stage 5_place $corner
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build/abstract_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract.lef
}
