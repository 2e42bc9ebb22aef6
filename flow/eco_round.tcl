# ROUND ON A ROUTED DATABASE
# The steps that the repair stage (flow/eco.tcl) and the kit-update ECO
# (flow/kit_eco.tcl) share: parasitics per corner, a snapshot of pins and
# places, hold cells at endpoints, legalisation of what changed, clearing
# the wires of changed nets, and the incremental detailed route with its
# marker check. Each round runs them in this order:
#   eco_snapshot, [global_route -start_incremental, edits, repair],
#   fix_hold_at_port_buffers, fix_hold_at_endpoints, eco_legalise,
#   eco_clear_wires,
#   global_route -end_incremental, eco_route.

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

# SNAPSHOT
# Each net's pins and each cell's place and master before the round's
# edits, so that the nets whose pins change, or whose cells move or change
# master, lose their wires before the detailed router runs again.
proc eco_snapshot {} {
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
  return [list $net_pins $places]
}

# HOLD AT THE ENDPOINTS
# The resizer's hold repair stops on the lane's input register, whose enable
# comes through the balanced bcast_load tree, which repair may not touch
# (run lane-10: 392 endpoints found, 5 buffers inserted, then no progress).
# What is left gets a hold cell straight in front of the endpoint, where
# the setup slack at the slow corner leaves room for it; each pass times
# the design again. Cells are named PREFIX_N, counted over the session.
proc fix_hold_at_endpoints {margin prefix} {
  global hold_cell
  set inserted 0
  set skipped {}
  for {set pass 0} {$pass < 6} {incr pass} {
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
      set cell ${prefix}_[incr ::eco_hold_count]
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

# HOLD AT PORT BUFFERS
# Each operand and result port has a buffer of its own above its lane pin,
# kept from repair with both of its nets, so an endpoint behind one cannot
# get a cell in front of it (RSZ-3017 on 118 lane result pins, run top-20).
# Where such an endpoint misses hold by the margin, its buffer steps to the
# next cell of the ladder, slower hold cells in order, one step a pass. A
# step that leaves the endpoint less than FLOOR of setup slack at the slow
# corner is taken back, and the buffer stays where it was: the result pins'
# window between hold at FF and setup at SS is about 50 ps (run top-20:
# -9.6 ps and +38.9 ps at lane 0's rslt_data[61]).
# The buffers stay fixed. The legaliser stopped on a movable cell in the
# rows above the lanes (a range check, index 805 of 112, trial t21), so a
# wider cell takes free sites near its place (port_buffer_room), or the
# buffer keeps its cell.
# The ladder is ordered by the hold that each cell gives at lane 0's
# rslt_data[61] on run top-20's routed database (hold at FF, setup at SS):
# HB2xp67_L -9.6/+38.9 ps, HB2xp67_R -5.5/+27.0, HB3xp67_L -1.3/+25.8,
# HB4xp67_L +8.0/+11.5, HB4xp67_R +16.0/-11.1. HB3xp67_R (+4.7/+9.1) gives
# less of both than HB4xp67_L and is left out.
set port_buffer_hold_ladder {
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_R
}

# The cells of each row that holds a kept buffer: {y {inst {x0 x1}}}.
proc port_buffer_rows {} {
  set block [ord::get_db_block]
  set ys {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      dict set ys [[$inst getBBox] yMin] 1
    }
  }
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $ys [$box yMin]]} continue
    dict set rows [$box yMin] $inst [list [$box xMin] [$box xMax]]
  }
  return $rows
}

# The place {x y orient} nearest its own at which INST, grown to WIDTH,
# overlaps no other cell and stays inside a row: in its own row or the next
# row of kept buffers to the north or south, within 80 sites east or west;
# empty if there is none.
proc port_buffer_room {rows inst width} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set height [$box getDY]
  set grow [expr {$width - ([$box xMax] - $x0)}]
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set bbox [$row getBBox]
    set y [$bbox yMin]
    if {abs($y - $y0) > $height || ![dict exists $rows $y]} continue
    if {[$bbox xMin] > $x0 || $x0 >= [$bbox xMax]} continue
    set site [$row getSpacing]
    for {set x [expr {$x0 - $grow - 80 * $site}]} {$x <= $x0 + 80 * $site} {incr x $site} {
      if {$x < [$bbox xMin] || $x + $width > [$bbox xMax]} continue
      set cost [expr {abs($x - $x0) + ($y == $y0 ? 0 : 10 * $height)}]
      lappend candidates [list $cost $x $y [$row getOrient]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x y orient
    set x1 [expr {$x + $width}]
    set free 1
    dict for {other span} [dict get $rows $y] {
      if {$other eq $inst} continue
      if {[lindex $span 0] < $x1 && $x < [lindex $span 1]} { set free 0; break }
    }
    if {$free} { return [list $x $y $orient] }
  }
  return ""
}

# A fixed cell takes a new place only while it is unfixed.
proc place_port_buffer {inst x y orient} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

proc swap_port_buffer {inst cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 88 "no cell $cell for the port buffers' hold ladder"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

# The kept port buffer that drives endpoint PIN, or NULL.
proc port_buffer_driver {block pin} {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} { return NULL }
  # The database keeps the bus brackets of hierarchical names escaped.
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} { return NULL }
  set net [[$inst findITerm $term_name] getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} { return NULL }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "NULL" || ![$driver isDoNotTouch]} { return NULL }
  return $driver
}

# The floors of the two ladder procedures below. A hold step is judged on
# placement estimates for the stepped buffer's nets, and routed those came
# out up to 7.9 ps slower: on run top-21 six rslt_ inputs of lanes 6 and 7
# that kept the former floor of 5 ps on estimates missed setup at sign-off
# by up to 2.9 ps. The setup floor is therefore 10 ps. A step back is judged
# the same way, and routing took 3.7 ps of hold from the estimate on that
# run (run_stop to status_running), so a step back keeps 4 ps of hold.
set port_buffer_setup_floor 10
set port_buffer_hold_floor 4

# Buffers stepped back in this session, which the hold ladder then leaves.
set port_buffers_stepped_back {}

# SETUP AT PORT BUFFERS
# Where an endpoint behind a kept port buffer misses setup by MARGIN on the
# loaded parasitics, its buffer steps back one cell of the ladder, towards
# faster cells; a step that leaves the endpoint less than FLOOR of hold
# (the worst corner, FF) is taken back. A narrower or equal cell keeps its
# place, so no room is sought.
proc fix_setup_at_port_buffers {margin floor ladder} {
  global port_buffers_stepped_back
  set block [ord::get_db_block]
  set steps {}
  foreach pin [all_registers -data_pins] {
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup >= $margin} continue
    set driver [port_buffer_driver $block $pin]
    if {$driver eq "NULL" || [dict exists $steps $driver]} continue
    set step [lsearch -exact $ladder [[$driver getMaster] getName]]
    if {$step <= 0} continue
    dict set steps $driver [list $pin [lindex $ladder $step] [lindex $ladder [expr {$step - 1}]]]
  }
  dict for {driver step} $steps {
    swap_port_buffer $driver [lindex $step 2]
  }
  set taken 0
  set kept 0
  dict for {driver step} $steps {
    lassign $step pin from to
    if {[get_property $pin slack_min] < $floor} {
      swap_port_buffer $driver $from
      incr kept
      continue
    }
    incr taken
    dict set port_buffers_stepped_back [$driver getName] 1
  }
  utl::info FLW 93 "$taken port buffers stepped back to faster cells for setup; $kept kept their cells by the hold floor"
  return $taken
}

proc fix_hold_at_port_buffers {margin floor ladder} {
  global port_buffers_stepped_back
  set block [ord::get_db_block]
  set rows [port_buffer_rows]
  set changed {}
  set stuck $port_buffers_stepped_back
  set blocked 0
  for {set pass 0} {$pass < [llength $ladder]} {incr pass} {
    set steps {}
    foreach pin [all_registers -data_pins] {
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold >= $margin} continue
      set driver [port_buffer_driver $block $pin]
      if {$driver eq "NULL" || [dict exists $stuck [$driver getName]]} continue
      set step [lsearch -exact $ladder [[$driver getMaster] getName]]
      if {$step < 0 || $step + 1 >= [llength $ladder]} {
        dict set stuck [$driver getName] 1
        continue
      }
      dict set steps $driver [list $pin [lindex $ladder $step] [lindex $ladder [expr {$step + 1}]]]
    }
    if {![dict size $steps]} break
    set moved {}
    foreach driver [dict keys $steps] {
      set width [[[ord::get_db] findMaster [lindex [dict get $steps $driver] 2]] getWidth]
      set place [port_buffer_room $rows $driver $width]
      if {$place eq ""} {
        dict unset steps $driver
        dict set stuck [$driver getName] 1
        incr blocked
        continue
      }
      set box [$driver getBBox]
      dict unset rows [$box yMin] $driver
      dict set moved $driver [list {*}[$driver getLocation] [$driver getOrient]]
      swap_port_buffer $driver [lindex [dict get $steps $driver] 2]
      place_port_buffer $driver {*}$place
      set box [$driver getBBox]
      dict set rows [$box yMin] $driver [list [$box xMin] [$box xMax]]
    }
    set taken 0
    dict for {driver step} $steps {
      lassign $step pin from to
      if {[get_property $pin slack_max] < $floor} {
        set box [$driver getBBox]
        dict unset rows [$box yMin] $driver
        swap_port_buffer $driver $from
        place_port_buffer $driver {*}[dict get $moved $driver]
        set box [$driver getBBox]
        dict set rows [$box yMin] $driver [list [$box xMin] [$box xMax]]
        dict set stuck [$driver getName] 1
        continue
      }
      incr taken
      dict set changed $driver 1
    }
    if {!$taken} break
  }
  utl::info FLW 89 "[dict size $changed] port buffers stepped to slower hold cells; [dict size $stuck] stopped by the setup floor, the ladder's end or no room ($blocked)"
  return [dict keys $changed]
}

# LEGALISATION
# Cells that the round left alone are locked, so that only new and resized
# cells move and the routes and access points around the rest stay valid.
proc eco_legalise {snapshot} {
  global placement_reach
  lassign $snapshot net_pins places
  adopt_fence_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# WIRES OF CHANGED NETS
# A changed net that has no wire left at this point is counted apart: the
# second repair round of run lane-19 found 49 cells changed and no wire on
# any of their nets, and the router then mended the old routes itself
# (1,705 violations in its first iteration, none at the end).
proc eco_clear_wires {snapshot} {
  lassign $snapshot net_pins places
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
      dict set moved $name 1
    }
  }
  set cleared {}
  set bare 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]]
    set changed [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} { set changed 1 }
    }
    if {!$changed} continue
    if {[$net getWire] eq "NULL"} {
      incr bare
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend cleared $net
  }
  utl::info FLW 52 "[dict size $moved] cells moved, resized or added, wires of [llength $cleared] nets cleared"
  utl::info FLW 87 "$bare changed nets had no wires to clear"
  return $cleared
}

# ROUTE
# The router reads a kept wire of a net with a non-default rule against the
# rule's spacing, also where the wire was tapered to the default width at a
# pin, and marks it against the rails. On the lane, 70 of the 86 markers of
# a first iteration were such marks on untouched clock nets, which the
# incremental iterations may not rip up and sign-off does not find. Nets
# that keep their wires therefore lose their rule while the router runs,
# and get it back afterwards.
# DRT-1231 (a pin without access point) can stop the router on a pin whose
# net kept its wires; that net's wires are cleared and the router runs again.
# The round stops on any marker that the router left, since sign-off's
# routing and DRC checks would fail on it.
proc eco_route {report cleared} {
  global route_iterations
  set block [ord::get_db_block]
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    dict set rules $net $rule
    $net setNonDefaultRule NULL
  }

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

  if {![file exists $report]} {
    utl::error FLW 61 "the router wrote no marker report"
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers} {
    utl::error FLW 51 "$markers router markers after the repair ([file tail [file dirname $report]]/[file tail $report])"
  }
  utl::info FLW 51 "no router markers after the repair"
}
