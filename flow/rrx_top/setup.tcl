set design rrx_top

# SYNTHESIS
# The lane is a hardened block: a black box here, placed from its abstract.
# Its own sources are still read, since the front end parses its body.
set rtl_files {
  rtl/rrx_pkg.sv
  rtl/rrx_clock_gate.sv
  rtl/rrx_reset_sync.sv
  rtl/rrx_ctrl_regs.sv
  rtl/rrx_issue_queue.sv
  rtl/rrx_swizzle.sv
  rtl/rrx_scheduler.sv
  rtl/rrx_bank_ram.sv
  rtl/rrx_result_buf.sv
  rtl/rrx_xbar.sv
  rtl/rrx_lane.sv
  rtl/rrx_top.sv
}
# Each lane takes its reset through a register of its own under it, and the
# top's logic through another; the five are alike in the RTL, and merged
# into one they sent a single register's output 470 um to the far lanes
# and the scheduler (-180 ps at global route, trial t1).
set kept_registers {rrx_top/w:g_lane*lane_rst_n rrx_top/w:core_logic_rst_n}
set black_boxes {rrx_lane}
set block_lefs {build/rrx_lane/abstract.lef}
set block_gds {build/rrx_lane/final.gds}
set block_libs {
  slow build/rrx_lane/abstract_slow.lib
  fast build/rrx_lane/abstract_fast.lib
  typical build/rrx_lane/abstract_typical.lib
}
set clock_period 938

# CONSTRAINTS
set flow_sdc constraints/rrx_top/flow.sdc

# SCAN
# Chains 0 and 1 take the core domain, chain 2 the control domain; the
# reset synchronizers stay out of every chain.
set scan_domains {core_clk {0 1} ctrl_clk {2}}
set scan_exclude {u_core_reset_sync.* u_ctrl_reset_sync.*}
set scan_band 10.0
set scan_chain_limit 1200

# FLOORPLAN
set core_margin 0.54
set lane_channel 5.0
# At 20 um the strip's middle overflowed by up to six tracks (run top-9,
# 3,589 GCells, M6 horizontal); at 30 um with the placement density below,
# global route has no overflow (trial t1).
set strip_height 30.0
set macro_halo 1.0
# The operand and result ports get their buffers in rows above the lanes,
# beyond the lanes' row cut, which is the macro halo. Half a row more lets
# the grid's M5 straps, which start just beyond the lanes' grid halo, reach
# the lowest rail.
set north_rows 2
set north_gap [expr {$macro_halo + ($north_rows + 0.5) * $row_height}]
set north_buffer BUFx2_ASAP7_75t_L
# A result port's buffer is the hold cell of the same width: the lanes hold
# their result inputs against a min budget of 0 at their own registers' mean,
# so the top's hold there is the buffer's delay less the lanes' lead over the
# top's registers at FF (17 ps on trial c5, 45 ps on run top-17). HB2xp67
# gives 21.9 ps at FF where BUFx2 gives 13.3 ps (1 fF, 20 ps input slew), and
# the result ports keep over 200 ps of setup slack at placement.
set north_input_buffer HB2xp67_ASAP7_75t_L

# SYNTHESIS CELLS
# Five-input NOR and NAND gates of x0.2 drive took 81 to 207 ps a stage on
# the top's worst paths of run top-19 (the lanes' error stop into
# issue_ready, the issue queue into the swizzle checker), and no larger
# drive of them exists for the repair to swap in; the lane uses none.
lappend dont_use_cells NOR5xp2* NAND5xp2*
set strap_halo_south 0.5
set control_width 60.0
# The control block stands just west of the issue block rather than at the
# die's west end. At the west end the scheduler followed the control reads
# there, and the error stop ran from the lanes west to the scheduler and back
# to issue_ready's register, up to 1.4 mm (-322 ps on placement, trial t9;
# +8.7 ps beside the issue block, trial t10).
set control_beside_issue 1
set issue_width 160.0
set control_cells {u_ctrl_regs.* u_ctrl_reset_sync.*}
set issue_cells {u_issue_queue.* u_swizzle.*}
set reset_width 10.0
# issue_ready's register stands with the synchronizer beside its pin; in the
# issue fence it lay 150 um from the pin (trial t4).
set reset_cells {u_core_reset_sync.* u_issue_queue.ready*}
set mesh_pitch 20.0
set max_route_layer M7
set max_supply_layer M9
set channel_limit 12.0
set pin_edges {
  south {core_clk ctrl_clk core_rst_n ctrl_rst_n ctl_* issue_* scan_*}
  north {opnd_* rslt_*}
}

# PLACEMENT
# The queue and swizzle packed at 0.6 took all the strip's tracks over
# their middle; at 0.4 they spread over the issue fence.
set place_density 0.4
# The top's long wires run on M4 to M7 (the plan's M6 trunk and M4 in the
# strip), so placement estimates their delay with those layers' RC rather
# than the platform's M2-weighted default.
set signal_rc_layers {M4 M5 M6 M7}
set setup_margin 0
# The routing stage's timing repair removes no buffer: its first removal
# on the incremental route crashed the router's net bookkeeping (signal 11
# in GlobalRouter::removeNet from UnbufferMove, and GRT-0228 and GRT-0229
# edge-usage underflows in the tries before), once the lanes' input slew
# limits had the design repair put 1,115 buffers on 615 nets; without
# removals the stage ends clean (runs/lane-views.rst).
set route_setup_repair_args {-skip_buffer_removal}
set balanced_inputs {}

# CLOCK TREE
set clock_layer M6
# The clock routes on M5 to M7 only: on M4 to M7 with default widths the
# trunk went down to M4 and each lane pitch cost about 95 ps (run top-10:
# lane pins 491 to 741 ps).
set clock_route_layers M5-M7
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_delay_buffer BUFx4_ASAP7_75t_L
# The lanes' trunk (flow/rrx_top/cts.tcl) runs on M6 and M7. The run
# from the pin drives one cell, so its stages are long; a tree node drives
# two arms, so they get a repeater every 150 um. The last nodes drive the
# lane pins themselves: a tap under each pin made the last step 91 ps
# rather than 75 ps.
# SLVT repeaters bring the lane pins from 370 ps to 328 ps on the trunk's
# extraction, and put the lanes' registers 10 ps rather than 17 ps from the
# top's at FF (trials c5 and c6, runs/top-clock.rst).
set clock_trunk_layers M6-M7
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_segment 240.0
set clock_tree_segment 150.0
set clock_tap_buffer ""
set clock_head_buffer BUFx4_ASAP7_75t_L
# The register tree's head drives the long net to the tree builder's root:
# as a BUFx4 it took 140 ps there with an 89 ps edge, and the top's
# registers came 60 ps after the lanes' mean once it hung on a lane pin's
# net (trial top-19a).
set clock_register_head_buffer BUFx12f_ASAP7_75t_L
# Balanced at SS, the lanes' registers come about 37 ps after the top's at
# FF: the lane's tree has long M5 wires, whose delay is the same at every
# corner, while the top's heads and delay buffers are cells, which speed up.
# Run top-19 read the result ports' hold at FF -23.3 ps, with +59 ps of
# their setup at SS, +55 ps of setup from the top into the lanes and +43 ps
# of hold from the lanes into the top. The top's sinks therefore aim 45 ps
# after the lanes' registers at SS (about 29 ps at FF, at the ratio of the
# top's own tree), which leaves these +14, +5.5, +10 and +14 ps, and gives
# the lanes' error stop 45 ps.
set clock_goal_offset 45.0
set hold_margin 10

# ROUTING
# The top's routers work closer to the tracks' capacity than the platform's
# adjustment of 0.25: the strip is the only room for the window command.
set route_adjustment 0.15
set route_allow_congestion 0
set route_congestion_iterations 100
# The error stop and the lanes' resets cross the strip in one cycle, so the
# most critical nets take the upper layers.
set route_critical_nets 10
# The detailed router runs on twelve of the machine's fifteen cores, a
# fixed count so that a rerun repeats.
set route_threads 12

# A few markers can hold out against every later iteration, so the router
# stops after this many; the rest is on record. Top-12c had 20 markers left
# after four, whose last two took 72 and 79 s.
set route_iterations 8

# Repair after global routing puts buffers along routes that cross the
# lanes, where no rows are (213 in trial t10). Each joins the fence below it
# and may move down to the strip, up to 200 um.
set max_displacement {30 200}

# ECO
# The repair on the routed database stopped once at the top in its first
# setup repair with GRT-0703 (no route segment reaches a pin) in the
# incremental global route (run top-18, on lane-18's views). The same
# database repaired on lane-19's views passed that repair (trial e1), so
# the stage runs; its first round also brings the clock's heads to the
# routed goal (clock_tree_correct in flow/rrx_top/cts.tcl).

# Flat timing read the result ports' hold 7.5 ps worse than the lanes'
# views (+5.8 ps on the views, -1.7 ps flat, runs lane-21 and top-22), so
# the routed top keeps 12 ps.
set eco_hold_margin 12
