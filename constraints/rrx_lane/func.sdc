source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 938 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Functional mode holds the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# The lane's timing views are written without the driver, which
# write_timing_model would add to every arc.
if {![info exists ::block_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its cells take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# WINDOW COMMAND
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 650 [get_ports bcast_*]
set_input_delay {*}$outside -min 0 [get_ports bcast_*]
set_input_delay {*}$outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# ALU OPERANDS AND RESULTS
set_output_delay {*}$outside -max 430 [get_ports opnd_*]
set_output_delay {*}$outside -min 0 [get_ports opnd_*]
set_input_delay {*}$outside -max 480 [get_ports rslt_*]
set_input_delay {*}$outside -min 0 [get_ports rslt_*]

# STATUS
set_output_delay {*}$outside -max 600 [get_ports stat_error]
set_output_delay {*}$outside -min 0 [get_ports stat_error]

# SCAN CHAINS
# The top's 469 ps plus its hop, a scan port buffer and a port buffer in
# series, about 80 ps at SS (trial top-17).
set_input_delay {*}$outside -max 549 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 549 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
