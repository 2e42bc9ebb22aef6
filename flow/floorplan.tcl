source flow/common.tcl
read_stage 2_scan

source flow/$design/floorplan.tcl

check_macros
check_supplies
write_stage 3_floorplan
