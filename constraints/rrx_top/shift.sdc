source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ctrl_clk}]

# Shift mode holds the shift enable high.
set_case_analysis 1 [get_ports scan_en]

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

# CONTROL PORT AND CHAIN 2
set ctrl_outside [at_mean_arrival ctrl_clk]
set ctrl_inputs [get_ports {ctl_awvalid ctl_awaddr* ctl_wvalid ctl_wdata* ctl_wstrb* ctl_bready ctl_arvalid ctl_araddr* ctl_rready {scan_in[2]}}]
set ctrl_outputs [get_ports {ctl_awready ctl_wready ctl_bvalid ctl_bresp* ctl_arready ctl_rvalid ctl_rdata* ctl_rresp* ctl_irq {scan_out[2]}}]
set_input_delay {*}$ctrl_outside -max 5000 $ctrl_inputs
set_input_delay {*}$ctrl_outside -min 0 $ctrl_inputs
set_output_delay {*}$ctrl_outside -max 5000 $ctrl_outputs
set_output_delay {*}$ctrl_outside -min 0 $ctrl_outputs

# CORE PORTS AND THE OTHER CHAINS
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {issue_valid issue_bundle* rslt_*}]
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[2\]"} { lappend core_inputs $port }
}
set core_outputs [get_ports {issue_ready opnd_*}]
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[2\]"} { lappend core_outputs $port }
}
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RESETS
# Both resets are asynchronous and enter through their domain's
# synchronizer, so they have no clock. Each is bounded to half the shift
# period from the pin and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 5000
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ctrl_rst_n] 5000
set_false_path -hold -from [get_ports ctrl_rst_n]
