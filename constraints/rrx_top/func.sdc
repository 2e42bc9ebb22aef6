source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks come from one source outside the block, the control clock
# divided by two with its rising edges on the core clock's, so they are
# related and every crossing between them is timed.
create_clock -name core_clk -period 938 [get_ports core_clk]
create_clock -name ctrl_clk -period 1876 -waveform {0 938} [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ctrl_clk}]

# Functional mode holds the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its cells take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ISSUE
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 [get_ports {issue_valid issue_bundle*}]
set_input_delay {*}$core_outside -min 0 [get_ports {issue_valid issue_bundle*}]
set_output_delay {*}$core_outside -max 470 [get_ports issue_ready]
set_output_delay {*}$core_outside -min 0 [get_ports issue_ready]

# ALU OPERANDS AND RESULTS
set_output_delay {*}$core_outside -max 370 [get_ports opnd_*]
set_output_delay {*}$core_outside -min 0 [get_ports opnd_*]
set_input_delay {*}$core_outside -max 420 [get_ports rslt_*]
set_input_delay {*}$core_outside -min 0 [get_ports rslt_*]

# CONTROL PORT
set ctrl_outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$ctrl_outside -max 940 [get_ports {ctl_awvalid ctl_awaddr* ctl_wvalid ctl_wdata* ctl_wstrb* ctl_bready ctl_arvalid ctl_araddr* ctl_rready}]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {ctl_awvalid ctl_awaddr* ctl_wvalid ctl_wdata* ctl_wstrb* ctl_bready ctl_arvalid ctl_araddr* ctl_rready}]
set_output_delay {*}$ctrl_outside -max 940 [get_ports {ctl_awready ctl_wready ctl_bvalid ctl_bresp* ctl_arready ctl_rvalid ctl_rdata* ctl_rresp* ctl_irq}]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {ctl_awready ctl_wready ctl_bvalid ctl_bresp* ctl_arready ctl_rvalid ctl_rdata* ctl_rresp* ctl_irq}]

# RESETS
# Both resets are asynchronous and enter through their domain's
# synchronizer, so they have no clock. Each is bounded to one period of its
# domain from the pin and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 938
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ctrl_rst_n] 1876
set_false_path -hold -from [get_ports ctrl_rst_n]

# SCAN CHAINS
# Chain 2 shifts on the control clock, the top's chains 0 and 1 and every
# lane chain on the core clock.
set_input_delay {*}$ctrl_outside -max 938 [get_ports {scan_in[2]}]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ctrl_outside -max 938 [get_ports {scan_out[2]}]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {scan_out[2]}]

set core_chain_inputs {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[2\]"} { lappend core_chain_inputs $port }
}
set core_chain_outputs {}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[2\]"} { lappend core_chain_outputs $port }
}
set_input_delay {*}$core_outside -max 469 $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max 469 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
