source flow/common.tcl
source flow/eco_round.tcl

# The tree is built, so port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_stage 8_route [dict keys $corners]
set_thread_count $route_threads

# A level whose repair cannot complete names the reason in its setup; the
# routed database then goes on unchanged, and the stage says so.
if {[info exists eco_skip]} {
  utl::warn FLW 56 "repair on the routed database skipped: $eco_skip"
  write_stage 9_eco
  read_parasitics $build/8_route.spef
  report_stage 9_eco
  report_clock_tree 9_eco
  exit
}

# The routing stage's SPEF comes from the same extraction rules as
# sign-off's. Nets that the repair changes fall back to placement
# estimates; the global router's own estimates do not cover the routed
# nets (RSZ-0074).
estimate_parasitics -placement
read_parasitics $build/8_route.spef
report_stage 9_eco_start

# The level's own tree script, for its hook below, and the level's own
# repair script, for the hook after the slew repair.
if {[file exists flow/$design/cts.tcl]} {
  source flow/$design/cts.tcl
}
if {[file exists flow/$design/eco.tcl]} {
  source flow/$design/eco.tcl
}

# True when every cell keeps its place, orientation and master and every
# net its pins since the snapshot.
proc eco_unchanged {snapshot} {
  set now [eco_snapshot]
  return [expr {[lindex $now 0] eq [lindex $snapshot 0] && [lindex $now 1] eq [lindex $snapshot 1]}]
}

# ROUNDS
# A round repairs on the routed parasitics, reroutes what it changed and
# extracts again. The nets that it changes are timed on placement estimates
# until they are routed, and those came out up to 34 ps optimistic on the
# lane's worst path (run lane-17: +19.5 ps estimated, -14.8 ps extracted),
# so a second round repairs what the first one's routes left. At the top,
# two rounds left two endpoints 2.5 ps short and one pin over the slew limit
# on nets that the second round had judged on estimates (run top-20), so a
# third and a fourth round run where the round before leaves a miss.
keep_through_nets
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= 4} {incr round} {
  utl::info FLW 62 "repair round $round"
  set snapshot [eco_snapshot]

  # REPAIR
  # The incremental router starts from a fresh global route of the routed
  # database, which may read as congested where the detailed routes crowd a
  # GCell; the detailed router settles it.
  set_routing_layers -signal M2-$max_route_layer -clock $clock_route_layers
  set_global_routing_layer_adjustment M2-$max_route_layer $route_adjustment
  global_route -start_incremental -allow_congestion
  # LEVEL HOOK ON THE ROUTED CLOCK
  # A level whose own tree script defines clock_tree_correct brings its
  # clock's heads to the routed goal here, in the first round, before the
  # repair times anything (flow/rrx_top/cts.tcl).
  if {$round == 1 && [info procs clock_tree_correct] ne ""} {
    clock_tree_correct
  }
  # Slew repair builds its buffer trees from the global routes too, and in
  # the top's fourth round it stopped on RSZ-0074 before any change (run
  # top-21), which left that round's setup, hold and port-buffer repairs
  # undone. Where it stops before any change, the round goes on without it.
  if {[catch {repair_design -slew_margin 5 -cap_margin 5} message]} {
    if {$message ne "RSZ-0074" || $round == 1} {
      error $message
    }
    if {![eco_unchanged $snapshot]} {
      utl::error FLW 92 "slew repair of round $round stopped on RSZ-0074 after changing the design"
    }
    utl::warn FLW 91 "slew repair of round $round stopped on RSZ-0074 before any change; the round goes on without it"
  }
  # LEVEL HOOK AFTER THE SLEW REPAIR
  # A level whose own repair script defines eco_slew_hook mends there what
  # the slew repair leaves (flow/rrx_top/eco.tcl).
  if {[info procs eco_slew_hook] ne ""} {
    eco_slew_hook
  }
  # Changed nets are timed on placement estimates until they are routed, and
  # the routed nets came out up to 22 ps slower on the lane's worst paths
  # (run lane-16: +5.7 ps estimated, -16.1 ps extracted), so setup is
  # repaired with that much margin.
  # Buffer removal is left out: it reroutes whole nets, and on one lane it
  # crashed the resizer (signal 11 in Resizer::stitchTrees, run lane-19).
  # Buffering builds its trees from the global routes, and in the top's
  # third round it stopped on a net whose route reached one of its two pins
  # (RSZ-0074, trial t21). A third round only mends what the second one's
  # routes left, so it sizes and swaps without buffering or cloning, and a
  # round whose buffering stops on RSZ-0074 repairs again that way.
  set setup_args {-setup -setup_margin 25 -repair_tns 100 -skip_buffer_removal}
  if {$round >= 3} {
    lappend setup_args -skip_buffering -skip_gate_cloning
  }
  if {[catch {repair_timing {*}$setup_args} message]} {
    if {$message ne "RSZ-0074"} {
      error $message
    }
    utl::warn FLW 90 "setup repair of round $round stopped on RSZ-0074; it repairs again without buffering"
    repair_timing {*}$setup_args -skip_buffering -skip_gate_cloning
  }
  # Port buffers, which the repair may not touch, step back to faster cells
  # where the routed setup falls short, if hold keeps its floor; then they
  # take slower hold cells where the slow corner's setup keeps its floor
  # (flow/eco_round.tcl).
  fix_setup_at_port_buffers 0 $port_buffer_hold_floor $port_buffer_hold_ladder
  repair_timing -hold -hold_margin $eco_hold_margin
  fix_hold_at_port_buffers $eco_hold_margin $port_buffer_setup_floor $port_buffer_hold_ladder
  fix_hold_at_endpoints $eco_hold_margin eco_hold

  eco_legalise $snapshot
  set cleared [eco_clear_wires $snapshot]
  global_route -end_incremental -allow_congestion
  eco_route $build/reports/9_eco.drc.rpt $cleared

  global_connect
  write_stage 9_eco

  # EXTRACTED TIMING
  # Extraction drops the router's patches, so it comes after the database is
  # written; it uses the rules of the routing stage and sign-off.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/9_eco.spef
  read_parasitics $build/9_eco.spef
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} break
}
report_stage 9_eco
utl::info FLW 60 [format "hold at the typical corner %.1f ps" [sta::worst_slack -corner typical -min]]
report_clock_tree 9_eco
