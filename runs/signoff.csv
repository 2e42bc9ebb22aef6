name,figure,value
rrx_lane,bench_cycles,4275
rrx_lane,bench_lanes,8
rrx_lane,bench_measure_end_ns,3040.1
rrx_lane,bench_measure_start_ns,1164.1
rrx_lane,bench_operands_per_cycle,96
rrx_lane,cell_area_um2,4022.97
rrx_lane,core_area_um2,20034.8
rrx_lane,die_area_um2,20350.8
rrx_lane,excepted_endpoints,0
rrx_lane,exceptions,2
rrx_lane,hold_slack_ns,0.007849
rrx_lane,period_ns,0.938
rrx_lane,power_mw,36.2251
rrx_lane,setup_slack_ns,0.02598
rrx_lane,synth_cells,26798
rrx_lane,timed_endpoints,20306
rrx_lane,wire_length_um,336076
rrx_lane-eco,bench_cycles,4275
rrx_lane-eco,bench_lanes,8
rrx_lane-eco,bench_measure_end_ns,3040.1
rrx_lane-eco,bench_measure_start_ns,1164.1
rrx_lane-eco,bench_operands_per_cycle,96
rrx_lane-eco,cell_area_um2,4161.6
rrx_lane-eco,core_area_um2,20034.8
rrx_lane-eco,die_area_um2,20350.8
rrx_lane-eco,excepted_endpoints,0
rrx_lane-eco,exceptions,2
rrx_lane-eco,hold_slack_ns,0.008308
rrx_lane-eco,period_ns,0.938
rrx_lane-eco,power_mw,36.9135
rrx_lane-eco,setup_slack_ns,0.021326
rrx_lane-eco,synth_cells,28021
rrx_lane-eco,timed_endpoints,20306
rrx_lane-eco,wire_length_um,336590
rrx_top,bench_cycles,4275
rrx_top,bench_lanes,8
rrx_top,bench_measure_end_ns,3040.1
rrx_top,bench_measure_start_ns,1164.1
rrx_top,bench_operands_per_cycle,96
rrx_top,cell_area_um2,2042.07
rrx_top,core_area_um2,198837
rrx_top,die_area_um2,200074
rrx_top,excepted_endpoints,16
rrx_top,exceptions,10
rrx_top,hold_slack_ns,0.010394
rrx_top,max_delays_ns,7.814
rrx_top,operands_per_lane_cycle,12
rrx_top,period_ns,0.938
rrx_top,power_mw,297.515
rrx_top,setup_slack_ns,0.00657
rrx_top,synth_cells,9243
rrx_top,timed_endpoints,18088
rrx_top,wire_length_um,468469
rrx_top-eco,bench_cycles,4275
rrx_top-eco,bench_lanes,8
rrx_top-eco,bench_measure_end_ns,3040.1
rrx_top-eco,bench_measure_start_ns,1164.1
rrx_top-eco,bench_operands_per_cycle,96
rrx_top-eco,cell_area_um2,2104.3
rrx_top-eco,core_area_um2,198837
rrx_top-eco,die_area_um2,200074
rrx_top-eco,excepted_endpoints,16
rrx_top-eco,exceptions,10
rrx_top-eco,hold_slack_ns,0.011916
rrx_top-eco,max_delays_ns,7.814
rrx_top-eco,operands_per_lane_cycle,12
rrx_top-eco,period_ns,0.938
rrx_top-eco,power_mw,303.45
rrx_top-eco,setup_slack_ns,0.003483
rrx_top-eco,synth_cells,9357
rrx_top-eco,timed_endpoints,18088
rrx_top-eco,wire_length_um,469311
