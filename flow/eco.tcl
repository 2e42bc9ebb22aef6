source flow/common.tcl

# The tree is built, so port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_stage 8_route [dict keys $corners]
set_thread_count $route_threads

# PARASITICS
# Each corner reads the SPEF on its own: read once, it gave the fast corner
# a hold slack 6.5 ps worse than sign-off's on run lane-12. The constraints
# are then read again, because the port budgets count from a mean clock
# arrival that was taken without wires when the stage was read, 12 ps
# earlier than sign-off's (trial eco2).
proc read_parasitics {spef} {
  global corners
  foreach corner [dict keys $corners] {
    utl::teeStringBegin
    read_spef -corner $corner $spef
    set log [utl::teeStringEnd]
    # A SPEF node that names no pin leaves its net without parasitics.
    if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $log line]} {
      utl::error FLW 53 "parasitics do not match the database: $line"
    }
  }
  read_constraints
  set_propagated_clock [all_clocks]
}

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

# HOLD AT THE ENDPOINTS
# The resizer's hold repair stops on the lane's input register, whose enable
# comes through the balanced bcast_load tree, which repair may not touch
# (run lane-10: 392 endpoints found, 5 buffers inserted, then no progress).
# What is left gets a hold cell straight in front of the endpoint, where
# the setup slack at the slow corner leaves room for it; each round times
# the design again.
proc fix_hold_at_endpoints {margin} {
  global hold_cell
  set inserted 0
  set skipped {}
  for {set round 0} {$round < 6} {incr round} {
    # Endpoints and their setup slack are read before the netlist changes.
    # Timing path objects are not used: read after an edit, they crash the
    # tool, so the registers' data pins are read instead.
    set endpoints {}
    foreach pin [all_registers -data_pins] {
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold >= $margin} continue
      lappend endpoints [get_full_name $pin] [get_property $pin slack_max]
    }
    set count 0
    foreach {name setup} $endpoints {
      if {$setup < 40} {
        dict set skipped $name 1
        continue
      }
      set cell eco_hold_[incr ::eco_hold_count]
      if {[catch {insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] \
                    -buffer_name $cell -net_name ${cell}_net} message]} {
        utl::warn FLW 55 "no hold cell at $name: $message"
        dict set skipped $name 1
        continue
      }
      incr count
    }
    incr inserted $count
    if {!$count} break
  }
  utl::info FLW 54 "$inserted hold cells in front of endpoints, [dict size $skipped] endpoints left without one"
}

# ROUNDS
# A round repairs on the routed parasitics, reroutes what it changed and
# extracts again. The nets that it changes are timed on placement estimates
# until they are routed, and those came out up to 34 ps optimistic on the
# lane's worst path (run lane-17: +19.5 ps estimated, -14.8 ps extracted),
# so a second round repairs what the first one's routes left.
keep_through_nets
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= 2} {incr round} {
  utl::info FLW 62 "repair round $round"
  # NET SNAPSHOT
  # Nets whose pins change, or whose cells move or change master, lose their
  # wires before the detailed router runs again.
  set block [ord::get_db_block]
  set net_pins {}
  foreach net [$block getNets] {
    dict set net_pins [$net getName] [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }

  # REPAIR
  # The incremental router starts from a fresh global route of the routed
  # database, which may read as congested where the detailed routes crowd a
  # GCell; the detailed router settles it.
  set_routing_layers -signal M2-$max_route_layer -clock $clock_route_layers
  set_global_routing_layer_adjustment M2-$max_route_layer $route_adjustment
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin 5 -cap_margin 5
  # Changed nets are timed on placement estimates until they are routed, and
  # the routed nets came out up to 22 ps slower on the lane's worst paths
  # (run lane-16: +5.7 ps estimated, -16.1 ps extracted), so setup is
  # repaired with that much margin.
  # Buffer removal is left out: it reroutes whole nets, and on one lane it
  # crashed the resizer (signal 11 in Resizer::stitchTrees, run lane-19).
  repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
  fix_hold_at_endpoints $eco_hold_margin

  # LEGALISATION
  # Cells that the repair left alone are locked, so that only new and resized
  # cells move and the routes and access points around the rest stay valid.
  adopt_fence_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
    if {[lindex [dict get $places $name] 3] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement {*}$placement_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF CHANGED NETS
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
      dict set moved $name 1
    }
  }
  set cleared {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pins [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]]
    set changed [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} { set changed 1 }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared $net
    }
  }
  utl::info FLW 52 "[dict size $moved] cells moved, resized or added, wires of [llength $cleared] nets cleared"
  global_route -end_incremental -allow_congestion

  # NON-DEFAULT RULES
  # The router reads a kept wire of a net with a non-default rule against the
  # rule's spacing, also where the wire was tapered to the default width at a
  # pin, and marks it against the rails. On the lane, 70 of the 86 markers of
  # a first iteration were such marks on untouched clock nets, which the
  # incremental iterations may not rip up and sign-off does not find. Nets
  # that keep their wires therefore lose their rule while the router runs,
  # and get it back afterwards.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    dict set rules $net $rule
    $net setNonDefaultRule NULL
  }

  # ROUTE
  # DRT-1231 (a pin without access point) can stop the router on a pin whose
  # net kept its wires; that net's wires are cleared and the router runs again.
  set report $build/reports/9_eco.drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      utl::error FLW 57 "detailed routing after the repair failed: $message"
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net NULL
    if {$inst ne "NULL"} {
      set net [[$inst findITerm $term_name] getNet]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 58 "DRT-1231 on $pin, whose net has no wires to clear"
    }
    set history [expr {[lsearch -exact $cleared $net] < 0 ? "kept" : "cleared"}]
    utl::warn FLW 59 "DRT-1231 on $pin of net [$net getName], whose wires the repair had $history; its wires are cleared and the router runs again"
    odb::dbWire_destroy [$net getWire]
  }
  dict for {net rule} $rules {
    $net setNonDefaultRule $rule
  }

  # The stage stops on any marker that the router left, since sign-off's
  # routing and DRC checks would fail on it.
  if {![file exists $report]} {
    utl::error FLW 61 "the router wrote no marker report"
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers} {
    utl::error FLW 51 "$markers router markers after the repair (reports/9_eco.drc.rpt)"
  }
  utl::info FLW 51 "no router markers after the repair"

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
