# ROUND WRAPPERS SHARED BY THE ROUTED REPAIR AND THE KIT-UPDATE ECO
# Sourced after flow/eco_round.tcl by the top's repair (flow/rrx_top/eco.tcl)
# and by the kit-update ECO at every level (flow/kit_eco.tcl). Each wrapper
# renames the plain procedure of flow/eco_round.tcl once, so that sourcing
# this file twice in one session keeps one wrapper.

# ROUTER MARKERS READ IN A FRESH SESSION
# On every try of top-22's first round, the router stopped in its second
# iteration on DRT-1231 (u_scheduler.table_reg[5]/SE, a net that the round
# had not touched), and the route that the stage then runs again in the same
# session ended with 244 to 288 markers in the strip's middle, unchanged
# through its last five iterations and through a second route of every net
# that they named. The database that the fifth try wrote with those 245
# markers, read by the router in a session of its own, gave no violation in
# its first iteration and the same wire length and via count, so the
# markers lay in the first session's model of the design after the
# restart, not in the database. Where the route leaves markers, the stage
# therefore writes the database and runs the route check
# (flow/route_check.tcl) on it in a process of its own; the round
# goes on only if that check passes, and stops on the markers otherwise
# (FLW-0051). Sign-off's routing and DRC checks read the final layout in
# any case.
if {[info procs eco_route_pass] eq ""} {
  rename eco_route eco_route_pass
}
proc eco_route {report cleared} {
  global route_threads max_route_layer clock_route_layers
  # The check runs with the session's threads: the kit-update ECO's own
  # count (eco_threads) where it is set, else the route's.
  set threads [expr {[info exists ::eco_threads] ? $::eco_threads : $route_threads}]
  if {![catch {eco_route_pass $report $cleared} message]} {
    return
  }
  if {$message ne "FLW-0051"} {
    error $message
  }
  set stem [file rootname $report]
  write_db $stem.odb
  set ::env(ROUTE_CHECK_DB) $stem.odb
  set ::env(ROUTE_CHECK_REPORT) $stem.fresh.rpt
  set ::env(ROUTE_CHECK_THREADS) $threads
  set ::env(ROUTE_CHECK_SIGNAL_LAYERS) M2-$max_route_layer
  set ::env(ROUTE_CHECK_CLOCK_LAYERS) $clock_route_layers
  set failed [catch {exec openroad -no_init -exit flow/route_check.tcl > $stem.fresh.log 2>@1}]
  set file [open $stem.fresh.log]
  set log [read $file]
  close $file
  if {$failed || ![regexp {FLW-0104\]} $log]} {
    regexp -line {FLW-0103\] (.*)$} $log -> reason
    utl::warn FLW 102 "the route check in a fresh session fails too: [expr {[info exists reason] ? $reason : {see its log}}] ([file tail $stem].fresh.log)"
    error $message
  }
  utl::warn FLW 102 "the route left markers in this session, and a fresh router session reads the written database with none ([file tail $stem].fresh.log); the round goes on"
}

# ROOM BESIDE CHANGED CELLS
# Top-22's first round left 244 markers in the strip's middle that neither
# the router's later iterations nor a second route of every net that they
# name changed (third try): M2 and M3 shorts and end-of-line spacing
# between the pins' nets of neighbouring cells, where the round had resized
# 245 cells and legalised them among locked ones. The legaliser therefore
# keeps a free site on either side of each cell that the round added or
# changed, so that no changed cell abuts another cell in a new pairing.
if {[info procs eco_legalise_plain] eq ""} {
  rename eco_legalise eco_legalise_plain
}
proc eco_legalise {snapshot} {
  lassign $snapshot net_pins places
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $places $name] && [lindex [dict get $places $name] 3] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  utl::info FLW 100 "[llength $changed] added or changed cells legalised with a free site on either side"
  eco_legalise_plain $snapshot
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
}
