# ROUND ON A ROUTED DATABASE
# The steps that the repair stage (flow/eco.tcl) and the kit-update ECO
# (flow/kit_eco.tcl) share: parasitics per corner, a snapshot of pins and
# places, hold cells at endpoints, legalisation of what changed, clearing
# the wires of changed nets, and the incremental detailed route with its
# marker check. Each round runs them in this order:
#   eco_snapshot, [global_route -start_incremental, edits, repair],
#   fix_hold_at_endpoints, eco_legalise, eco_clear_wires,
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
