name,figure,value
rrx_lane,bench_cycles,4275
rrx_lane,bench_lanes,8
rrx_lane,bench_measure_end_ns,3040.1
rrx_lane,bench_measure_start_ns,1164.1
rrx_lane,bench_operands_per_cycle,96
rrx_lane,cell_area_um2,4135.84
rrx_lane,core_area_um2,21262.6
rrx_lane,die_area_um2,21590.6
rrx_lane,excepted_endpoints,0
rrx_lane,exceptions,2
rrx_lane,hold_slack_ns,-0.016733
rrx_lane,period_ns,0.938
rrx_lane,power_mw,36.2262
rrx_lane,setup_slack_ns,-0.04826
rrx_lane,synth_cells,26798
rrx_lane,timed_endpoints,20306
rrx_lane,wire_length_um,343401
