set design rrx_lane

# SYNTHESIS
set rtl_files {
  rtl/rrx_pkg.sv
  rtl/rrx_clock_gate.sv
  rtl/rrx_bank_ram.sv
  rtl/rrx_result_buf.sv
  rtl/rrx_xbar.sv
  rtl/rrx_lane.sv
}
# The crossbar's copies of its work-item index stay apart.
set kept_registers {rrx_xbar*/w:item_copy}
set black_boxes {}
set block_lefs {}
set block_libs {}
set block_gds {}
set clock_period 938

# CONSTRAINTS
set flow_sdc constraints/rrx_lane/flow.sdc

# SCAN
set scan_domains {core_clk {0 1 2 3 4}}
set scan_exclude {}
set scan_band 10.0
set scan_chain_limit 1200

# FLOORPLAN
# 669 rows. At 684 rows the routed lanes of runs lane-19 and lane-20 used
# 47.17% of the core (9,662 um2 of cells and banks in 20,485 um2), under the
# 47.5% to 50% window of the partition's 48% sizing; 669 rows bring the same
# cells to about 48.2% and the die to about 20,350 um2 (goal 19,800 to
# 21,000 um2). The rows come off the register region north of the banks.
set core_height 180.63
set core_margin 0.54
set strip_height 9.99         ;# 37 rows
set channel_width 22.0
set macro_halo 1.0
set mouth_depth 4.0
set max_route_layer M5
set max_supply_layer M5
set pin_edges {
  south {bcast_* stat_error scan_* core_rst_n core_clk}
  north {opnd_* rslt_*}
}
# The partition is sized at 48% utilization; the check fails outside
# 47.5% to 50%.
set utilization_window {47.5 50.0}
set strap_pitch 5.4
# The rows in the two bank channels end at the banks' halos, 20 um apart.
# At an offset of 1.5 the last strap pair stood 3.8 um from the west
# channel's east row end, and the clock buffer there saw the worst drop of
# the lane (0.64% VDD, 0.68% VSS; run signoff-1, all 59 cells over 0.5% in
# that corner). At 4.14 every channel row end lies within 2.62 um of a VDD
# strap and 2.81 um of a VSS strap, about as far as the middle of a pitch
# (2.7 um) elsewhere.
set strap_offset 4.14
set strip_registers {command_* phase*}

# PLACEMENT
set place_density 0.62
# Registers behind the register clock gates stay north of the banks and the
# channel mouths (flow/global_place.tcl).
set lift_gated_registers 1
set lift_gated_registers_above 5.0
set setup_margin 0

# The input register's load enable reaches 359 flops from a port, with a
# window from 0 to 650 ps after the clock.
set balanced_inputs {bcast_load}
set balanced_group 40
set balanced_root_buffer BUFx8_ASAP7_75t_L
set balanced_branch_buffer BUFx6f_ASAP7_75t_L

# CLOCK TREE
set clock_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_spine_buffer BUFx24_ASAP7_75t_L
set clock_gate_master ICGx8DC_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
# The banks are clocked ahead of the registers that drive their inputs, so
# that their 50 ps input hold needs no buffer chains.
set sram_clock_lead 45
set hold_margin 10

# ROUTING
set route_adjustment 0.25
set route_allow_congestion 0
set route_congestion_iterations 100
# The detailed router and the routed repair run on fourteen of the
# machine's fifteen cores, a fixed count so that a rerun repeats; the
# lane's routing has the machine to itself, since the top waits for its
# views.
set route_threads 14

# A few markers can hold out against every later iteration, each of which
# takes minutes, so the router stops after this many; the rest is on record.
set route_iterations 12

# The routing stage's setup repair keeps every buffer. With the 684-row
# outline it removed five, and the incremental global route that followed
# stopped congested without a report, as it had at the top.
set route_setup_repair_args {-skip_buffer_removal}

# ECO
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so the routed block keeps a margin.
set eco_hold_margin 8
