source flow/common.tcl
source flow/eco_round.tcl
# Free sites beside the cells that a round adds or changes, and the route
# check in a fresh session where the route leaves markers (run kit-e8's
# first round: 4,052 cells changed among locked ones, 1,429 markers after
# two restarts on DRT-1231, mostly M2 end-of-line and spacing).
source flow/eco_room.tcl

# The ECO build reads the updated views (flow/kit_update.tcl, named by
# FLOW_TRIAL) and writes its own folder (FLOW_BUILD); the frozen build is
# only read.
if {![info exists kit_update] || $build eq "build/$design"} {
  utl::error FLW 80 "the ECO needs FLOW_TRIAL=flow/kit_update.tcl and a FLOW_BUILD of its own"
}
set frozen build/$design
file mkdir $build/reports

# ROUNDS
# The first round starts from the frozen database and its extraction with
# the updated rules, each later one from the round before. The last round
# writes 9_eco, which flow/finish.tcl reads.
set round $::env(ECO_ROUND)
set rounds $::env(ECO_ROUNDS)
set start_db $frozen/final.odb
set start_spef $build/start.spef
if {$round > 1} {
  set start_db $build/9_eco_[expr {$round - 1}].odb
  set start_spef $build/9_eco_[expr {$round - 1}].spef
}
set stage [expr {$round == $rounds ? "9_eco" : "9_eco_$round"}]
set prefix kit${round}

set eco_threads $route_threads
if {[info exists ::env(ECO_THREADS)]} {
  set eco_threads $::env(ECO_THREADS)
}

# START DATABASE
set ::clock_tree_built 1
read_libraries [dict keys $corners]
read_db $start_db
read_constraints
source $platform_dir/setRC.tcl
if {[info exists signal_rc_layers]} {
  set_wire_rc -signal -layers $signal_rc_layers
}
set_dont_use $dont_use_cells
set_thread_count $eco_threads
set block [ord::get_db_block]

# Die, core, macros and pin shapes, which the ECO must leave as frozen.
proc frozen_shapes {} {
  set block [ord::get_db_block]
  set shapes {}
  foreach box [list [$block getDieArea] [$block getCoreArea]] {
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend shapes [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

set file [open $banned_cells_file]
set banned {}
foreach line [split [string trim [read $file]] \n] {
  dict set banned [lindex $line 0] 1
}
close $file

proc banned_instances {} {
  global banned
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# UPDATED PARASITICS
# The start extracted with the updated rules; nets that the round
# changes fall back to placement estimates with the updated layer RC.
set frozen_shapes [frozen_shapes]

# Fillers come out before the parasitics are read. Removed after them, they
# left the estimator in a state that repair_design refused (EST-0104).
remove_fillers
estimate_parasitics -placement
read_parasitics $start_spef
set banned_before [llength [banned_instances]]
utl::info FLW 81 "round $round of $rounds: $banned_before instances of banned cells at the start"

set snapshot [eco_snapshot]

keep_through_nets
set_routing_layers -signal M2-$max_route_layer -clock $clock_route_layers
set_global_routing_layer_adjustment M2-$max_route_layer $route_adjustment
global_route -start_incremental -allow_congestion

# BANNED CELLS
# Allowed masters are those that the updated Liberty still holds.
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![dict exists $banned $name] && [get_lib_cells -quiet */$name] ne ""} {
      dict set masters $name $master
    }
  }
}

# An AOI or OAI gate becomes its AND-OR or OR-AND twin and an inverter. The
# twin has the same input groups, each at least as wide, and the extra pin
# of a widened group takes the net of that group's last pin (AOI311 becomes
# AO331 with B1 to B3 on B).
proc gate_twin {gate vt} {
  global masters
  regexp {^(AO|OA)I(\d+)x} $gate -> kind groups
  set best {}
  dict for {name master} $masters {
    if {![regexp "^${kind}(\\d+)x\[^_\]+_ASAP7_75t_${vt}\$" $name -> widths]} continue
    if {[string length $widths] != [string length $groups]} continue
    set fits 1
    foreach width [split $widths {}] need [split $groups {}] {
      if {$width < $need} { set fits 0 }
    }
    if {!$fits} continue
    set cost [list [tcl::mathop::+ {*}[split $widths {}]] [expr {[$master getWidth]}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
        ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
      set best [list $cost $master]
    }
  }
  return [lindex $best 1]
}

# A banned instance gives way to a new one of the same name, and the
# inverter of a split gate goes beside it. Both are made anew rather than
# swapped: swapMaster on a cell that the updated Liberty lacks crashes the
# timer (signal 11 in equivCellsArcs).
proc place_instance {master name x y orient connections} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The smallest allowed cell of a family in one Vt.
proc smallest_master {family vt} {
  global masters
  set best {}
  dict for {name master} $masters {
    if {![regexp "^${family}x\[^_\]+_ASAP7_75t_${vt}\$" $name]} continue
    if {$best eq "" || [$master getWidth] < [$best getWidth]} {
      set best $master
    }
  }
  if {$best eq ""} {
    utl::error FLW 83 "no allowed $family cell in $vt"
  }
  return $best
}

# A nested inverting gate splits into its AND-OR or OR-AND head on A1, A2
# and B, and an inverting tail that takes the head's output (head) with C
# and D: A2O1A1I = NAND2(AO21, C), A2O1A1O1I = AOI21(AO21, C, D) and
# O2A1O1I = NOR2(OA21, C). Each tail is given as its pins and their sources.
set nested_forms {
  A2O1A1I   {AO21 NAND2 {A head B C}}
  A2O1A1O1I {AO21 AOI21 {A1 head A2 C B D}}
  O2A1O1I   {OA21 NOR2  {A head B C}}
}

# A copy of a SPEF without the nets that touch the named instances, whose
# other nets' couplings to those nets or to those instances' pins are
# grounded, so that every node that it names is in the database.
# Names in the SPEF's name map are compared without their escapes.
proc kept_nets_spef {in out instances} {
  set replaced_insts {}
  foreach name $instances {
    dict set replaced_insts $name 1
  }
  set source [open $in]
  set lines [split [read $source] \n]
  close $source
  # Indices of the replaced instances in the name map.
  set gone {}
  set in_map 0
  foreach line $lines {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
      continue
    }
    if {$in_map} {
      if {[string match {\*D_NET *} $line] || [string match {\*PORTS*} $line]} break
      if {[regexp {^\*(\d+) (.*)$} $line -> index name] &&
          [dict exists $replaced_insts [string map {\\ {}} $name]]} {
        dict set gone $index 1
      }
    }
  }
  if {[dict size $gone] != [dict size $replaced_insts]} {
    utl::error FLW 106 "[expr {[dict size $replaced_insts] - [dict size $gone]}] replaced cells are not in the name map of $in"
  }
  # The nets whose connections name a replaced instance.
  set dropped {}
  set net {}
  foreach line $lines {
    if {[regexp {^\*D_NET \*(\d+) } $line -> net]} continue
    if {$net ne "" && [regexp {^\*I \*(\d+):} $line -> inst] && [dict exists $gone $inst]} {
      dict set dropped $net 1
    }
    if {$line eq "*END"} {
      set net {}
    }
  }
  set sink [open $out w]
  set net {}
  set skip 0
  set grounded 0
  foreach line $lines {
    if {[regexp {^\*D_NET \*(\d+) } $line -> net]} {
      set skip [dict exists $dropped $net]
    }
    if {!$skip} {
      # A coupling capacitance names two nodes. Where one of them belongs
      # to a dropped net or a replaced cell's pin, the capacitance goes to
      # ground at the other node.
      if {[regexp {^(\d+) (\*(\d+):\S+) (\*(\d+):\S+) (\S+)$} $line -> index first first_index second second_index value]} {
        set first_gone [expr {[dict exists $dropped $first_index] || [dict exists $gone $first_index]}]
        set second_gone [expr {[dict exists $dropped $second_index] || [dict exists $gone $second_index]}]
        if {$first_gone || $second_gone} {
          incr grounded
          if {!$first_gone} {
            puts $sink "$index $first $value"
          } elseif {!$second_gone} {
            puts $sink "$index $second $value"
          }
          continue
        }
      }
      puts $sink $line
    }
    if {$line eq "*END"} {
      set skip 0
    }
  }
  close $sink
  utl::info FLW 107 "[dict size $dropped] nets of the replaced cells left to placement estimates, $grounded couplings to them grounded ([file tail $out])"
}

set swapped 0
set split 0
set nested 0
set replaced {}
foreach inst [banned_instances] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    utl::error FLW 82 "banned cell $name has no Vt suffix"
  }
  set inst_name [$inst getName]
  lappend replaced $inst_name
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set connections {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }

  # NESTED GATES
  if {[regexp {^([AO0-9]+I)x} $name -> form] && [dict exists $nested_forms $form]} {
    lassign [dict get $nested_forms $form] head_family tail_family tail_map
    set pins [dict create {*}$connections]
    foreach pin [list A1 A2 B Y {*}[lsearch -all -inline -not -exact [dict values $tail_map] head]] {
      if {![dict exists $pins $pin]} {
        utl::error FLW 87 "$inst_name ($name) has no net on $pin"
      }
    }
    set head_master [smallest_master $head_family $vt]
    set inner [odb::dbNet_create $block ${prefix}_nested_[incr nested]]
    dict set pins head $inner
    set tail_connections [list Y [dict get $pins Y]]
    dict for {tail_pin source} $tail_map {
      lappend tail_connections $tail_pin [dict get $pins $source]
    }
    odb::dbInst_destroy $inst
    place_instance $head_master $inst_name $x $y $orient \
      [list A1 [dict get $pins A1] A2 [dict get $pins A2] B [dict get $pins B] Y $inner]
    place_instance [smallest_master $tail_family $vt] ${prefix}_nested_tail_$nested \
      [expr {$x + [$head_master getWidth]}] $y $orient $tail_connections
    continue
  }

  # SLVT below x1 takes the LVT cell of the same name, which has the same
  # footprint and pins.
  if {![regexp {^(AO|OA)I\d+x} $name]} {
    set twin [regsub {_SL$} $name _L]
    if {![dict exists $masters $twin]} {
      utl::error FLW 83 "no allowed cell in place of $name"
    }
    odb::dbInst_destroy $inst
    place_instance [dict get $masters $twin] $inst_name $x $y $orient $connections
    incr swapped
    continue
  }

  set twin_master [gate_twin $name $vt]
  if {$twin_master eq ""} {
    utl::error FLW 83 "no allowed cell in place of $name"
  }
  set group_pins {}
  set output NULL
  foreach {pin net} $connections {
    if {$pin eq "Y"} {
      set output $net
    } else {
      dict lappend group_pins [string index $pin 0] [list $pin $net]
    }
  }
  set inner [odb::dbNet_create $block ${prefix}_twin_[incr split]]
  set twin_connections [list Y $inner]
  foreach mterm [$twin_master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set pins [lsort -index 0 [dict get $group_pins [string index $pin 0]]]
    set index [string range $pin 1 end]
    if {$index eq ""} {
      set index 1
    }
    lappend twin_connections $pin [lindex $pins [expr {min($index, [llength $pins]) - 1}] 1]
  }
  odb::dbInst_destroy $inst
  place_instance $twin_master $inst_name $x $y $orient $twin_connections
  place_instance [dict get $masters INVx1_ASAP7_75t_$vt] ${prefix}_inverter_$split \
    [expr {$x + [$twin_master getWidth]}] $y $orient [list A $inner Y $output]
}
utl::info FLW 84 "$swapped banned cells swapped for another Vt, $split replaced by a twin and an inverter, $nested nested gates split in two"

# The replaced cells leave the estimator with nets to update, which
# repair_design refuses (EST-0104, run kit-e8's second try), and read before
# the replacement the start SPEF names pins that are gone (FLW-0053, its
# third try). So every net is estimated from placement once the cells have
# given way, and then the start's extraction is read again for every net
# that touches no replaced cell (kept_nets_spef). Timed on placement
# estimates alone, the top's first round of run kit-t1 put the top's
# registers' clock at 1,269 to 1,349 ps at SS (some 700 ps on the frozen
# top's extraction) and hold at -341.2 ps at FF, and began to add delay
# to the clock heads and hold cells against those figures; the lane's
# shorter tree hid the fault (run kit-e9, hold +8.0 ps after round 1).
if {$swapped + $split + $nested} {
  estimate_parasitics -placement
  set kept_spef $build/${stage}_kept.spef
  kept_nets_spef $start_spef $kept_spef $replaced
  read_parasitics $kept_spef
}

# The timer crashes on a cell that the updated Liberty lacks (signal 11 in
# sta::Properties::getProperty under report_clock_tree, run kit-e8's first
# try with 1,880 nested gates in the lane), so the round's start is reported
# once every banned cell has given way.
report_stage ${stage}_start
report_clock_tree ${stage}_start

# CLOCK HEADS
# The update moves the lane's registers' clock (12.9 ps later at the lane's
# latest register, run kit-eco-3), so a level with its own routed
# correction (flow/rrx_top/cts.tcl) brings its clock heads to the goal of
# the lane's ECO views in the first round. It adds delay only.
if {$round == 1 && [file exists flow/$design/cts.tcl]} {
  source flow/$design/cts.tcl
  if {[info procs clock_tree_correct] ne ""} {
    clock_tree_correct
  }
}

# REPAIR
# Setup repair keeps every buffer, as in the routing stage: a removal during
# the incremental route broke the router's net bookkeeping at the top.
# The nets that a round changes are timed on placement estimates until they
# are routed; with no margin, the lane's ECO ended at +0.16 ps (run
# kit-eco-3), so setup is repaired with the repair stage's 25 ps.
# As in the repair stage, a third round sizes and swaps without buffering,
# and a repair whose buffering stops on RSZ-0074 (a global route that misses
# a pin of its net) repairs again that way.
repair_design -slew_margin 5 -cap_margin 5
# A level's own repair script mends what the slew repair leaves, as in the
# repair stage (flow/eco.tcl, flow/rrx_top/eco.tcl).
if {[file exists flow/$design/eco.tcl]} {
  source flow/$design/eco.tcl
  if {[info procs eco_slew_hook] ne ""} {
    eco_slew_hook
  }
}
set setup_args [list -setup -setup_margin 25 -repair_tns 100 {*}$route_setup_repair_args]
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
fix_setup_at_port_buffers 0 $port_buffer_hold_floor $port_buffer_hold_ladder
repair_timing -hold -hold_margin $eco_hold_margin

# HOLD CELLS, LEGALISATION, WIRES AND ROUTE (flow/eco_round.tcl)
fix_hold_at_port_buffers $eco_hold_margin $port_buffer_setup_floor $port_buffer_hold_ladder
fix_hold_at_endpoints $eco_hold_margin ${prefix}_hold

eco_legalise $snapshot
set cleared [eco_clear_wires $snapshot]

# WHOLE SIGNAL ROUTE AFTER A REPLACEMENT
# A round that replaces banned cells changes cells all over the level (the
# lane's 1,880 nested gates: 4,052 cells and 8,495 nets). Routed
# incrementally, each try of run kit-e8's first round stopped in the
# router's third iteration on DRT-1231 at a register pin whose net had
# kept its wires (hold_second[477]/D, then hold_second[382]/SI or
# stage_word[1009]/SI), some 40 minutes in, and the route after two such
# restarts ended with 1,429 markers that its last eight iterations did not
# change. The full route of the same layout (the routing stage) met no such
# pin. Such a round therefore clears the wires of every signal net and
# routes them anew; clock nets keep theirs.
# The incremental global route of the 8,495 changed nets among the frozen
# routes detoured them: on run kit-e9's first try, net9389 (a BUFx2 to 11
# loads, 12.9 fF on the frozen layout) got guides over a box of 90 by
# 86 um around pins that span 36 by 16 um, 56.2 fF once routed, and setup
# fell to -298.7 ps at SS; 184 nets carried over 30 fF against 51 before.
# Such a round therefore routes every net globally anew, with the routing
# stage's settings (flow/global_route.tcl), before the detailed route.
global_route -end_incremental -allow_congestion
if {$swapped + $split + $nested} {
  set whole 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend cleared $net
    incr whole
  }
  utl::info FLW 105 "the round replaced banned cells: the wires of $whole more signal nets cleared, so that every signal net is routed anew"
  set congestion_args {}
  if {$route_allow_congestion} {
    set congestion_args {-allow_congestion}
  }
  set critical_args {}
  if {[info exists route_critical_nets]} {
    set critical_args [list -critical_nets_percentage $route_critical_nets]
  }
  global_route -congestion_report_file $build/reports/$stage.congestion.rpt \
    -congestion_iterations $route_congestion_iterations -verbose {*}$congestion_args {*}$critical_args
}
eco_route $build/reports/$stage.drc.rpt $cleared

# FROZEN SHAPES AND BANNED CELLS
if {[frozen_shapes] ne $frozen_shapes} {
  utl::error FLW 85 "the ECO moved the outline, a macro or a pin"
}
set banned_after [llength [banned_instances]]
set file [open $build/reports/$stage.banned.txt w]
puts $file "banned_before $banned_before"
puts $file "swapped $swapped"
puts $file "split $split"
puts $file "nested $nested"
puts $file "banned_after $banned_after"
close $file
if {$banned_after} {
  utl::error FLW 86 "$banned_after instances of banned cells are left"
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
