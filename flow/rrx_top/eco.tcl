# The top's own steps in the repair on the routed database (flow/eco.tcl).

# SLEW THAT THE SLEW REPAIR LEAVES
# repair_design finds a load over its margined slew limit on the loaded
# parasitics, which are the routed SPEF for every net that the round has not
# changed, but it decides where to buffer on a placement estimate of the net
# (a Steiner tree with the average wire RC) and inserts nothing where that
# estimate stays under the limit; a BUFx24 driver, the largest, cannot be
# sized up either. So runs top-20 and top-21 kept place10900/A, on the net of
# bcast_rd_addr[17] from a BUFx24 to lanes 3 and 4, at 324.4 ps against the
# cells' 320 ps at sign-off through every round. A signal net that still
# has a load over the limit less the slew repair's margin after the slew
# repair is repaired again by length, which the estimate does not decide:
# its wire length limit is half its longest driver-to-load distance, so that
# repeaters split the longest run. A net shorter than twice the shortest
# length that is worth a repeater is left and named in the log.
# Only nets that the slew repair left as they were at the round's start are
# judged: the nets that it rebuffers keep reading their old load slews in
# the same session (on run top-22's routed database it reported 56 slew
# violations and 49 of them read the same figures after its buffering),
# and the first try of run top-22 repaired those 49 again by length, 98
# cells, before a round whose route left 288 markers.
set eco_slew_limit 320
set eco_slew_margin 5
set eco_slew_shortest 20.0

# The hook runs after the slew repair of every round, before the timing
# repairs (flow/eco.tcl, flow/kit_eco.tcl): the slew repair by length, then,
# from the second round on, hold cells on the paths that the round before
# left short of hold. The first round's hold misses on the routed database
# are the resizer's (run top-22's first try put 18 hold cells into the
# strip's middle there, where that round's route then left 288 markers).
proc eco_slew_hook {} {
  global eco_slew_limit eco_slew_margin eco_path_hold_floor eco_path_setup_room round snapshot
  fix_slew_by_length $eco_slew_limit $eco_slew_margin [lindex $snapshot 0]
  if {$round > 1} {
    fix_hold_on_paths $eco_path_hold_floor $eco_path_setup_room eco_path_hold
  }
}

# The signal nets with a load pin whose slew exceeds THRESHOLD ps at any
# corner: a dictionary from each net to its database net and worst slew.
proc slew_violating_nets {threshold} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    if {![dict exists $nets $net] || [lindex [dict get $nets $net] 1] < $slew} {
      dict set nets $net [list $db_net $slew]
    }
  }
  return $nets
}

proc fix_slew_by_length {limit margin net_pins} {
  global eco_slew_shortest
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before [llength [$block getInsts]]
  set repaired 0
  set short {}
  set changed 0
  dict for {sta_net entry} [slew_violating_nets $threshold] {
    lassign $entry net slew
    set pins [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]]
    if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins} {
      incr changed
      continue
    }
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] ok x y
      if {!$ok} continue
      if {[$term isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$term isInputSignal]} {
        lappend loads [list $x $y]
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set span 0
    foreach load $loads {
      set distance [expr {(abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1])) / double($dbu)}]
      set span [expr {max($span, $distance)}]
    }
    set length [expr {$span / 2.0}]
    if {$length < $eco_slew_shortest} {
      lappend short [format "%s (%.1f ps, %.1f um)" [$net getName] $slew $span]
      continue
    }
    utl::info FLW 94 [format "net %s: load slew %.1f ps, longest run %.1f um, repaired to runs of %.1f um" \
      [$net getName] $slew $span $length]
    rsz::repair_net_cmd $sta_net [sta::distance_ui_sta $length] $margin $margin
    incr repaired
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  utl::info FLW 95 "$repaired nets over [format %.0f $threshold] ps repaired by length, $added cells added; $changed changed by the slew repair and left; [llength $short] too short: $short"
  return $repaired
}

# HOLD ON THE PATH
# The resizer's hold repair and the hold cells in front of endpoints
# (flow/eco_round.tcl) both need setup room at the endpoint. Run top-21 left
# u_scheduler.status_running 0.4 ps short of hold at FF from
# u_ctrl_regs.run_stop: the same register's input also ends the error stop
# from the eight lanes, whose setup is tight, so neither repair added delay
# there, although the run_stop branch has room. An endpoint whose hold on the
# loaded parasitics is under FLOOR therefore gets a hold cell in front of the
# input pin of its worst hold path that is nearest the endpoint and keeps
# ROOM ps of setup slack at the slow corner; each pass times the design
# again, up to three cells an endpoint. The paths are read before each pass's
# edits, since a path object read after an edit crashes the tool.
set eco_path_hold_floor 2.0
set eco_path_setup_room 40.0

proc hold_path_pin {endpoint room} {
  set ends [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
  if {![llength $ends]} { return "" }
  set points [get_property [lindex $ends 0] points]
  set block [ord::get_db_block]
  for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
    set pin [get_property [lindex $points $i] pin]
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_register_clock]} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $room} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    return [get_full_name $pin]
  }
  return ""
}

proc fix_hold_on_paths {floor room prefix} {
  global hold_cell
  set inserted 0
  set left {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set targets {}
    foreach pin [all_registers -data_pins] {
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold >= $floor} continue
      set target [hold_path_pin $pin $room]
      set name [get_full_name $pin]
      if {$target eq ""} {
        dict set left $name 1
        continue
      }
      dict unset left $name
      utl::info FLW 96 [format "hold %.1f ps at %s: a hold cell in front of %s" $hold $name $target]
      dict set targets $target 1
    }
    set count 0
    foreach target [dict keys $targets] {
      set cell ${prefix}_[incr ::eco_path_hold_count]
      if {[catch {insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $target] \
                    -buffer_name $cell -net_name ${cell}_net} message]} {
        utl::warn FLW 97 "no hold cell in front of $target: $message"
        continue
      }
      incr count
    }
    incr inserted $count
    if {!$count} break
  }
  utl::info FLW 98 "$inserted hold cells on hold paths under [format %.1f $floor] ps; [dict size $left] endpoints with no pin of $room ps setup room: [dict keys $left]"
  return $inserted
}

# ROUTE OF A ROUND
# The free sites beside changed cells and the route check in a fresh
# session (flow/eco_room.tcl), which the kit-update ECO (flow/kit_eco.tcl)
# also takes at every level.
source flow/eco_room.tcl
