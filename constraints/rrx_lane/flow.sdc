source constraints/rrx_lane/func.sdc

# The flow leaves the shift enable free so that the clock gates stay timed
# and shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# SHIFT ENABLE
set_input_delay {*}$outside -max 469 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The shift enable changes only around shift, whose clock runs at 10 ns, so
# its paths get ten functional cycles.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
