# KIT-UPDATE ECO: CLOSING STAGES ON THE ROUTED DATABASE
# Three passes after the last round (9_eco_3), each in a session of its
# own:
#   CLOSE_PASS=repair  reads 9_eco_3 on its extraction, sizes and swaps Vt
#                      on the paths under the setup goal on the nets'
#                      extracted parasitics (no estimate), legalises and
#                      routes the changed nets globally: 9_eco_4_repair.
#   CLOSE_PASS=route   clears the nets beside the clock trunk, blocks the
#                      tracks beside it and routes in detail; then extracts:
#                      9_eco_4.
#   CLOSE_PASS=swap    reads 9_eco_4 on its extraction and swaps cells for
#                      faster ones of the same footprint and pin shapes
#                      only, so every wire stays and the extraction holds:
#                      9_eco, which the finish reads.
#
# Why. The rounds repair setup on placement estimates for every net that
# they change and then add hold cells, and the routed extraction read 56
# to 70 ps less than the repair's goal on each of the top's three rounds
# (run kit-t2: -45.0, -39.4 and -30.9 ps at SS). The closing passes time
# every change on the extraction, with the hold slack at FF through the
# changed cell as a guard, so that a setup step is not taken back by a
# hold cell afterwards.
# The first round routed every signal net anew with the trunk's wires
# kept but not held wide, as the routing stage holds them (flow/rrx_top/
# cts.tcl, clock_tree_before_detailed_route), so signal runs took the
# tracks beside the trunk: on run kit-t2 literal[55], literal[80] and
# net10971 ran 70 to 86 um beside clock_trunk_root_arm1_net on M6, its
# capacitance rose from 37.3 fF (the frozen wires on the updated rules)
# to 56.9 fF, and the slew at clock_trunk_root_1/A went to 323.0 ps at SS
# against the cells' 320 ps. The route pass clears every net that couples
# to a trunk net in the last round's extraction and routes it again with
# the tracks beside the trunk's runs blocked.
source flow/common.tcl
source flow/eco_round.tcl
source flow/eco_room.tcl
source flow/kit_cells.tcl

if {![info exists kit_update] || $build eq "build/$design"} {
  utl::error FLW 116 "the closing stages need FLOW_TRIAL=flow/kit_update.tcl and a FLOW_BUILD of its own"
}
set pass $::env(CLOSE_PASS)
switch $pass {
  repair { set start 9_eco_3; set stage 9_eco_4_repair }
  route { set start 9_eco_4_repair; set stage 9_eco_4 }
  swap { set start 9_eco_4; set stage 9_eco }
  default { utl::error FLW 116 "CLOSE_PASS is repair, route or swap, not $pass" }
}
file mkdir $build/reports

set eco_threads $route_threads
if {[info exists ::env(ECO_THREADS)]} {
  set eco_threads $::env(ECO_THREADS)
}

# GOALS
# Setup slack sought at SS on the flow's extraction: sign-off's extraction
# and its choice of the register at the mean clock arrival, which the port
# budgets count from, read the top's issue ports 0.7 to 15 ps apart from
# the flow on run kit-t2 (-31.6 ps at sign-off against -30.9 ps on round
# 3 and -45.8 ps at the finish). A change may take the hold slack through
# its cell at FF down to the rounds' hold margin, no further, and one
# already under it no lower.
set close_setup_goal 20.0
set close_hold_floor $eco_hold_margin
# A resized cell may grow by this many sites, so that the legaliser finds
# room near its place.
set close_growth_sites 4
# The cells' maximum transition at SS, which sign-off reads (as the top's
# routed repair, flow/rrx_top/eco.tcl). The route pass clears only beside
# the trunk nets whose load slew on the last round's extraction is within
# close_trunk_slew_room of it: on the first route with the tracks beside
# all 14 trunk nets blocked, net10655, a BUFx2 to lanes 6 and 7 beside a
# leaf of the trunk, went from 30.2 to 36.7 fF and 341.9 ps at
# g_lane[7].u_lane/bcast_sel[32]. Of the 14, the two arms from the trunk's
# middle to its roots read 311.9 and 323.0 ps after round 3, the next
# 221.2 ps. The swap pass swaps the driver of a load within
# close_slew_margin of the limit for a faster cell of the same footprint.
set close_slew_limit 320.0
set close_trunk_slew_room 40.0
set close_slew_margin 10.0

# DATABASE
set ::clock_tree_built 1
read_libraries [dict keys $corners]
read_db $build/$start.odb
read_constraints
source $platform_dir/setRC.tcl
if {[info exists signal_rc_layers]} {
  set_wire_rc -signal -layers $signal_rc_layers
}
set_dont_use $dont_use_cells
set_thread_count $eco_threads
set block [ord::get_db_block]
# The route pass reads the repair pass's database, whose changed nets have
# no wires, on no parasitics; the other two read their start's extraction.
if {$pass ne "route"} {
  read_parasitics $build/$start.spef
}

set file [open $banned_cells_file]
set banned {}
foreach line [split [string trim [read $file]] \n] {
  dict set banned [lindex $line 0] 1
}
close $file

proc banned_count {} {
  global banned
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# CELL FAMILIES
# Masters that may take a cell's place: those of the same function (the
# name before its drive), any drive, in a Vt that the update keeps and
# that the flow may use. The hold cells HB1 to HB4 count as one family.
# Sequential cells, clock gates and blocks are never changed.
proc cell_family {name} {
  if {![regexp {^(.+?)(xp\d+|x\d+f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt]} { return "" }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE|TAP|FILL|DECAP)} $base]} { return "" }
  if {[regexp {^HB\d$} $base]} { return HB }
  return $base
}

set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set family [cell_family $name]
    if {$family eq "" || [dict exists $banned $name] || [get_lib_cells -quiet */$name] eq ""} continue
    set used 1
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} { set used 0 }
    }
    if {$used} {
      dict lappend families $family $master
    }
  }
}

proc vt_rank {name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt
  return [dict get {R 0 L 1 SL 2} $vt]
}

proc signal_terms {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

# The masters that may replace INST: never a slower Vt, never more than
# close_growth_sites wider; with FOOTPRINT set, only those of the same
# footprint and pin shapes.
proc swap_candidates {inst footprint} {
  global families close_growth_sites site_width
  set master [$inst getMaster]
  set name [$master getName]
  set family [cell_family $name]
  if {$family eq "" || ![dict exists $families $family]} { return {} }
  set site [expr {round($site_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set terms [signal_terms $master]
  set found {}
  foreach other [dict get $families $family] {
    set other_name [$other getName]
    if {$other_name eq $name || [vt_rank $other_name] < [vt_rank $name]} continue
    if {[$other getWidth] > [$master getWidth] + $close_growth_sites * $site} continue
    if {[signal_terms $other] ne $terms} continue
    if {$footprint && ![same_footprint $master $other]} continue
    lappend found $other
  }
  return $found
}

# TIMING READ FROM PINS
# Slacks are read from pins, since path objects read after an edit crash
# the tool (flow/eco_round.tcl, fix_hold_at_endpoints).
proc pin_slack {pin which} {
  set slack [get_property $pin $which]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}

proc instance_worst {inst which} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ni {input output}} continue
    set worst [expr {min($worst, [pin_slack $pin $which])}]
  }
  return $worst
}

# The cells of the worst setup path into PIN, back from the endpoint: at
# each cell the input pin of least setup slack, up to a register, a block,
# a port or a cell that may not change.
proc path_cells {pin} {
  set cells {}
  for {set step 0} {$step < 200} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [cell_family [[$inst getMaster] getName]] eq ""} break
    # A kept cell (a port buffer) stays as it is, and the walk goes on
    # through it.
    if {![$inst isDoNotTouch]} {
      lappend cells $inst
    }
    set next ""
    set worst 1e9
    foreach input [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
      set slack [pin_slack $input slack_max]
      if {$slack < $worst} {
        set worst $slack
        set next $input
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  return $cells
}

# The worst setup (slack_max) or hold (slack_min) slack at any register
# data pin or output port.
proc worst_endpoint_slack {which} {
  set worst 1e9
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set worst [expr {min($worst, [pin_slack $pin $which])}]
  }
  return $worst
}

proc setup_endpoints {goal} {
  set found {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [pin_slack $pin slack_max]
    if {$slack < $goal} {
      lappend found [list [get_full_name $pin] $slack]
    }
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

# The output pins that drive INST's inputs, whose paths a larger input
# slows.
proc fanin_drivers {inst} {
  set drivers {}
  foreach input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers $driver
    }
  }
  return $drivers
}

# One cell: each candidate is put in, its endpoint timed and taken out
# again; the candidates that raise the endpoint's slack by 0.5 ps or more
# are then tried best first, and the first one that keeps the guards
# stays. The guards: the setup slack at each pin that drives the cell's
# inputs stays at the goal or, if it was under it, no lower than before,
# and the hold slack through the cell keeps the hold guard. The timer's
# design-wide worst and total slack are not used: after a cell was swapped
# they read -1,639.6 ps on the top with no such path in its reports (the
# worst endpoint -18.8 ps, trial on run kit-t2's third round). Returns 1
# if one stayed.
# A change of master through the timer, which keeps its graph and
# parasitics in step.
proc swap_cell {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

proc improve_cell {inst endpoint footprint} {
  global close_hold_floor close_setup_goal
  set pin [get_pins $endpoint]
  set master [$inst getMaster]
  set base_setup [pin_slack $pin slack_max]
  set scored {}
  foreach other [swap_candidates $inst $footprint] {
    incr ::close_trials
    swap_cell $inst $other
    set setup [pin_slack $pin slack_max]
    swap_cell $inst $master
    if {$setup >= $base_setup + 0.5} {
      lappend scored [list $setup $other]
    }
  }
  if {![llength $scored]} { return 0 }
  set drivers {}
  foreach driver [fanin_drivers $inst] {
    lappend drivers $driver [pin_slack $driver slack_max]
  }
  set base_hold [instance_worst $inst slack_min]
  set floor [expr {min($base_hold, $close_hold_floor)}]
  foreach entry [lsort -real -decreasing -index 0 $scored] {
    set other [lindex $entry 1]
    swap_cell $inst $other
    set kept [expr {[instance_worst $inst slack_min] >= $floor}]
    foreach {driver before} $drivers {
      if {[pin_slack $driver slack_max] < min($before, $close_setup_goal)} { set kept 0 }
    }
    if {$kept} { return 1 }
    swap_cell $inst $master
  }
  return 0
}

# Every endpoint under the goal, worst first: the cells of its worst path
# are tried one by one, and after each change the path is read again,
# until the endpoint meets the goal or no cell of its path helps. Returns
# the changes as {instance from to}.
proc close_setup {goal footprint} {
  set changes {}
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set endpoints [setup_endpoints $goal]
  set count 0
  set ::close_trials 0
  foreach endpoint $endpoints {
    set start [pin_slack [get_pins $endpoint] slack_max]
    set started [clock seconds]
    set taken 0
    for {set tries 0} {$tries < 40} {incr tries} {
      if {[pin_slack [get_pins $endpoint] slack_max] >= $goal} break
      set changed 0
      foreach inst [path_cells [get_pins $endpoint]] {
        if {[improve_cell $inst $endpoint $footprint]} {
          set changed 1
          incr taken
          break
        }
      }
      if {!$changed} break
    }
    utl::info FLW 122 [format "endpoint %d of %d %s: setup %.1f to %.1f ps, %d changes, %d trials so far, %d s" [incr count] \
      [llength $endpoints] $endpoint $start [pin_slack [get_pins $endpoint] slack_max] $taken $::close_trials \
      [expr {[clock seconds] - $started}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] ne $master} {
      lappend changes [list $name [dict get $before $name] $master]
    }
  }
  return $changes
}

proc report_changes {changes file_name} {
  set file [open $file_name w]
  foreach change $changes {
    puts $file [join $change " "]
  }
  close $file
}

if {$pass ne "route"} {
  utl::info FLW 117 [format "%s pass: setup %.1f ps, hold %.1f ps on %s's extraction, %d endpoints under the %.0f ps goal" \
    $pass [worst_endpoint_slack slack_max] [worst_endpoint_slack slack_min] $start \
    [llength [setup_endpoints $close_setup_goal]] $close_setup_goal]
}

if {$pass eq "swap"} {
  # SAME-FOOTPRINT SWAPS
  # The wires stay, so the extraction of the route pass holds for the
  # result, which keeps it.
  set changes [close_setup $close_setup_goal 1]
  utl::info FLW 118 "[llength $changes] cells swapped for faster cells of the same footprint"

  # SLEW
  # The driver of each load within close_slew_margin of the slew limit at
  # SS takes the candidate of the same footprint that gives its net's
  # loads the least slew, under the same guards as a setup swap.
  set slew_swaps {}
  set over {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew >= $close_slew_limit - $close_slew_margin} {
      lappend over $pin
    }
  }
  foreach pin $over {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set master [$inst getMaster]
    set worst_slew 0.0
    foreach load $loads { set worst_slew [expr {max($worst_slew, [get_property $load slew_max])}] }
    set drivers {}
    foreach fanin [fanin_drivers $inst] {
      lappend drivers $fanin [pin_slack $fanin slack_max]
    }
    set floor [expr {min([instance_worst $inst slack_min], $close_hold_floor)}]
    set best ""
    set best_slew $worst_slew
    foreach other [swap_candidates $inst 1] {
      swap_cell $inst $other
      set slew 0.0
      foreach load $loads { set slew [expr {max($slew, [get_property $load slew_max])}] }
      set kept [expr {$slew < $best_slew && [instance_worst $inst slack_min] >= $floor}]
      foreach {fanin before} $drivers {
        if {[pin_slack $fanin slack_max] < min($before, $close_setup_goal)} { set kept 0 }
      }
      if {$kept} {
        set best $other
        set best_slew $slew
      }
      swap_cell $inst $master
    }
    if {$best ne ""} {
      swap_cell $inst $best
      lappend changes [list [$inst getName] [$master getName] [$best getName]]
      lappend slew_swaps [format "%s %.1f to %.1f ps" [$inst getName] $worst_slew $best_slew]
    }
  }
  utl::info FLW 128 "[llength $over] loads within [format %.0f $close_slew_margin] ps of the slew limit; drivers swapped: [join $slew_swaps {, }]"
  report_changes $changes $build/reports/$stage.changes.txt
  if {[banned_count]} {
    utl::error FLW 119 "[banned_count] instances of banned cells after the swaps"
  }
  write_stage $stage
  file copy -force $build/$start.spef $build/$stage.spef
  # Read again, the timer's design-wide figures start afresh for the
  # stage's report.
  read_parasitics $build/$stage.spef
  report_stage $stage
  report_clock_tree $stage
}

# REPAIR PASS
if {$pass eq "repair"} {
# The trunk nets whose load slew is within close_trunk_slew_room of the
# limit on the start's extraction, for the route pass.
set file [open $build/reports/$stage.trunk.txt w]
foreach net [$block getNets] {
  if {[odb::dbStringProperty_find $net clock_trunk_route] eq "NULL"} continue
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts $file [format "%s %.1f %d" [$net getName] $worst [expr {$worst >= $close_slew_limit - $close_trunk_slew_room}]]
}
close $file
# The resizer sizes and swaps Vt to the goal, without buffers, on the
# start's extraction: no parasitics are estimated, so a net whose cells
# change keeps its extracted parasitics in the timer. On placement
# estimates for the nets that they changed, the top's rounds read 56 to
# 70 ps more than their routes gave (run kit-t2).
set_routing_layers -signal M2-$max_route_layer -clock $clock_route_layers
set_global_routing_layer_adjustment M2-$max_route_layer $route_adjustment
keep_through_nets
set snapshot [eco_snapshot]
global_route -start_incremental -allow_congestion

# The resizer has no hold guard. Cells through which the hold slack at FF
# is under the hold margin with 25 ps to spare are kept from it (the top's
# issue ports hold 33 to 55 ps through their hold cells, run kit-t2, and a
# faster cell there takes about a third of what it gives at SS from the
# hold at FF), and a change that leaves the hold slack through its cell
# under the hold margin, and under its own before, is taken back.
set held {}
set hold_before {}
foreach inst [$block getInsts] {
  if {[cell_family [[$inst getMaster] getName]] eq "" || [$inst isDoNotTouch]} continue
  set hold [instance_worst $inst slack_min]
  dict set hold_before [$inst getName] $hold
  if {$hold < $close_hold_floor + 25} {
    lappend held [get_cells [$inst getName]]
  }
}
if {[llength $held]} {
  set_dont_touch $held
}
utl::info FLW 123 "[llength $held] cells near the hold margin kept from the setup repair"
repair_timing -setup -setup_margin $close_setup_goal -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap \
  {*}$route_setup_repair_args
if {[llength $held]} {
  unset_dont_touch $held
}

lassign $snapshot net_pins places
set taken_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || ![dict exists $hold_before $name]} continue
  set from [lindex [dict get $places $name] 3]
  if {$from eq [[$inst getMaster] getName]} continue
  set floor [expr {min([dict get $hold_before $name], $close_hold_floor)}]
  if {[instance_worst $inst slack_min] < $floor} {
    swap_cell $inst [[ord::get_db] findMaster $from]
    incr taken_back
  }
}
utl::info FLW 125 "$taken_back changes taken back for the hold margin"

# The changes, each as {instance from to}.
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $places $name]} {
    lappend changes [list $name - $master]
  } elseif {[lindex [dict get $places $name] 3] ne $master} {
    lappend changes [list $name [lindex [dict get $places $name] 3] $master]
  }
}
report_changes $changes $build/reports/$stage.changes.txt
utl::info FLW 124 [format "after the repair: setup %.1f ps, hold %.1f ps, %d endpoints under the goal" \
  [worst_endpoint_slack slack_max] [worst_endpoint_slack slack_min] [llength [setup_endpoints $close_setup_goal]]]
# A changed cell's output net still carries its extracted wire.
foreach change [lrange $changes 0 4] {
  set pin [get_pins -quiet -of_objects [get_cells [lindex $change 0]] -filter "direction==output"]
  if {[llength $pin] == 1} {
    report_net -digits 2 [get_full_name [get_nets -of_objects $pin]]
  }
}

# A change of the same footprint and pin shapes keeps its place: the
# snapshot takes its new master, so that the legaliser locks it. Its nets
# are routed again all the same, since the resizer removes the wires of
# every net of a cell that it changes (160 nets on run kit-t3).
set kept 0
foreach change $changes {
  lassign $change name from to
  if {$from eq "-"} continue
  set db [ord::get_db]
  if {[same_footprint [$db findMaster $from] [$db findMaster $to]]} {
    dict set places $name [lreplace [dict get $places $name] 3 3 $to]
    incr kept
  }
}
set snapshot [list $net_pins $places]
utl::info FLW 118 "[llength $changes] cells changed or added, $kept of them of the same footprint"

eco_legalise $snapshot
set cleared [eco_clear_wires $snapshot]

# The changed nets are routed globally here, where the incremental global
# route has followed the changes; the route pass routes them in detail in
# a session of its own. Routed in this session, with the repair's and the
# take-back's changes in the timer, the detailed route of the first try
# ended with no violation and the session then stopped on a corrupted heap
# ("malloc(): smallbin double linked list corrupted").
global_route -end_incremental -allow_congestion
if {[banned_count]} {
  utl::error FLW 119 "[banned_count] instances of banned cells after the changes"
}
write_stage $stage
}

# ROUTE PASS
# A fresh session on the repair pass's database: the nets beside the trunk
# lose their wires, the tracks beside the trunk are blocked, and every net
# without wires is routed in detail.
if {$pass eq "route"} {
  set_routing_layers -signal M2-$max_route_layer -clock $clock_route_layers
  set cleared {}
  # NETS BESIDE THE TRUNK
  # A level with a trunk of its own (flow/LEVEL/cts.tcl) clears every net
  # that its trunk nets couple to in the last round's extraction, other than the
  # trunk's own, so that the blockages below find the tracks beside it
  # free.
  set trunk_nets {}
  set all_trunk_nets {}
  if {[file exists flow/$design/cts.tcl]} {
    source flow/$design/cts.tcl
    set file [open $build/reports/9_eco_4_repair.trunk.txt]
    set near {}
    foreach line [split [string trim [read $file]] \n] {
      lassign $line name slew flag
      if {$flag} { dict set near $name 1 }
    }
    close $file
    foreach net [$block getNets] {
      if {[odb::dbStringProperty_find $net clock_trunk_route] ne "NULL"} {
        lappend all_trunk_nets $net
        if {[dict exists $near [$net getName]]} {
          lappend trunk_nets $net
        }
      }
    }
    utl::info FLW 127 "[llength $trunk_nets] of [llength $all_trunk_nets] trunk nets within [format %.0f $close_trunk_slew_room] ps of the slew limit"
  }
  if {[llength $trunk_nets]} {
    set trunk_names {}
    foreach net $trunk_nets { dict set trunk_names [$net getName] 1 }
    # Names of the SPEF's name map, then the coupling entries of each trunk
    # net's section.
    set file [open $build/9_eco_3.spef]
    set names {}
    set trunk_ids {}
    set neighbours {}
    set section ""
    set in_cap 0
    while {[gets $file line] >= 0} {
      if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
        set name [string map {\\ {}} $name]
        dict set names $id $name
        if {[dict exists $trunk_names $name]} { dict set trunk_ids $id 1 }
        continue
      }
      if {[regexp {^\*D_NET (\*\d+) } $line -> id]} {
        set section [expr {[dict exists $trunk_ids $id] ? $id : ""}]
        set in_cap 0
        continue
      }
      if {$section eq ""} continue
      if {$line eq "*CAP"} { set in_cap 1; continue }
      if {[string index $line 0] eq "*"} { set in_cap 0; continue }
      if {$in_cap && [llength $line] == 4} {
        foreach node [lrange $line 1 2] {
          set id [lindex [split $node :] 0]
          if {$id ne $section && ![dict exists $trunk_ids $id] && [dict exists $names $id]} {
            dict set neighbours [dict get $names $id] 1
          }
        }
      }
    }
    close $file
    if {![dict size $trunk_ids]} {
      utl::error FLW 120 "no trunk net found in 9_eco_3.spef"
    }
    set beside 0
    foreach name [dict keys $neighbours] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {[odb::dbStringProperty_find $net clock_trunk_route] ne "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend cleared $net
      incr beside
    }
    utl::info FLW 121 "[dict size $trunk_ids] trunk nets couple to [dict size $neighbours] nets; wires of $beside of them cleared"
  }

  # The trunk keeps its wires, and the tracks beside each of its runs on
  # the trunk's layers are blocked while the router runs: the band that
  # the routing stage's wide drawing covers (flow/rrx_top/cts.tcl,
  # route_shapes), less the run and its spacing, and no band where a
  # supply shape or another trunk wire lies within it. Held as special wiring instead, as the
  # routing stage holds it, the router's write-back of pin access points
  # stopped the session twice on a corrupted heap, once the route had
  # ended with no violation (odb::dbITerm::setAccessPoint under
  # drt::io::Writer::updateDbAccessPoints).
  set blockages {}
  set tech [ord::get_db_tech]
  set supplies {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        dict lappend supplies [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # The trunk's own wires count as such shapes too, beyond the run's own
  # spacing.
  foreach net $all_trunk_nets {
    foreach shape [route_shapes [[odb::dbStringProperty_find $net clock_trunk_route] getValue] 2.0] {
      lassign $shape kind name x0 y0 x1 y1
      if {$kind eq "wire"} {
        dict lappend supplies $name [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set skipped 0
  foreach net $trunk_nets {
    foreach shape [route_shapes [[odb::dbStringProperty_find $net clock_trunk_route] getValue] 2.0] {
      lassign $shape kind name x0 y0 x1 y1
      if {$kind ne "wide"} continue
      set layer [$tech findLayer $name]
      set inner [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
      if {$x1 - $x0 >= $y1 - $y0} {
        set centre [expr {($y0 + $y1) / 2}]
        set boxes [list [list $x0 [expr {$centre + $inner}] $x1 $y1] [list $x0 $y0 $x1 [expr {$centre - $inner}]]]
      } else {
        set centre [expr {($x0 + $x1) / 2}]
        set boxes [list [list [expr {$centre + $inner}] $y0 $x1 $y1] [list $x0 $y0 [expr {$centre - $inner}] $y1]]
      }
      set spacing [$layer getSpacing]
      foreach box $boxes {
        lassign $box a0 b0 a1 b1
        set clear 1
        foreach other [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}] {
          lassign $other c0 d0 c1 d1
          if {$c0 < $a1 + $spacing && $c1 > $a0 - $spacing && $d0 < $b1 + $spacing && $d1 > $b0 - $spacing} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend blockages [odb::dbObstruction_create $block $layer $a0 $b0 $a1 $b1]
        } else {
          incr skipped
        }
      }
    }
  }
  utl::info FLW 126 "[llength $blockages] routing blockages beside the trunk's runs, $skipped left out beside other shapes"
  eco_route $build/reports/$stage.drc.rpt $cleared
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  if {[banned_count]} {
    utl::error FLW 119 "[banned_count] instances of banned cells after the changes"
  }
  global_connect
  write_stage $stage

  # EXTRACTED TIMING
  # Extraction drops the router's patches, so it comes after the database is
  # written.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_parasitics $build/$stage.spef
  report_stage $stage
  utl::info FLW 60 [format "hold at the typical corner %.1f ps" [sta::worst_slack -corner typical -min]]
  report_clock_tree $stage
}
