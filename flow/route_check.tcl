# FRESH-SESSION ROUTE CHECK
# Reads a routed database in a session of its own and runs the detailed
# router's first iteration on it. The router leaves routed nets alone in
# its first iterations and only routes nets that have no wires, so a
# database in which every signal net with two or more pins has wires, and
# on which that iteration reports no violation and leaves no marker, is
# read and written back unchanged. The check passes only then; anything
# else (a net without wires, a violation, no count in the router's log, a
# missing report) fails it with FLW-0103.
#
# Inputs (environment): ROUTE_CHECK_DB, ROUTE_CHECK_REPORT,
# ROUTE_CHECK_THREADS, ROUTE_CHECK_SIGNAL_LAYERS, ROUTE_CHECK_CLOCK_LAYERS.
# Called by the route of a routed repair or kit-update ECO round
# (flow/eco_room.tcl) and by make test-route-check on a spoiled database.
foreach name {ROUTE_CHECK_DB ROUTE_CHECK_REPORT ROUTE_CHECK_THREADS
              ROUTE_CHECK_SIGNAL_LAYERS ROUTE_CHECK_CLOCK_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 103 "route check: $name is not set"
  }
}
read_db $::env(ROUTE_CHECK_DB)
set_thread_count $::env(ROUTE_CHECK_THREADS)
set block [ord::get_db_block]

set bare {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  utl::error FLW 103 "route check: [llength $bare] nets with two or more pins have no wires: [lrange $bare 0 9]"
}

# The repair's route strips non-default rules from nets that keep their
# wires while it runs (flow/eco_round.tcl); the check reads them alike.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

file delete -force $::env(ROUTE_CHECK_REPORT)
set_routing_layers -signal $::env(ROUTE_CHECK_SIGNAL_LAYERS) -clock $::env(ROUTE_CHECK_CLOCK_LAYERS)
utl::teeStringBegin
detailed_route -output_drc $::env(ROUTE_CHECK_REPORT) -droute_end_iter 0 -verbose 1
set log [utl::teeStringEnd]

set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {[llength $counts] != 2} {
  utl::error FLW 103 "route check: expected one violation count from the router's first iteration, read [expr {[llength $counts] / 2}]"
}
set violations [lindex $counts 1]
if {![file exists $::env(ROUTE_CHECK_REPORT)]} {
  utl::error FLW 103 "route check: the router wrote no marker report"
}
set file [open $::env(ROUTE_CHECK_REPORT)]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations != 0 || $markers != 0} {
  utl::error FLW 103 "route check: the router's first iteration in a fresh session reads $violations violations and leaves $markers markers ($::env(ROUTE_CHECK_REPORT))"
}
utl::info FLW 104 "route check: every routed net has wires, and a fresh router session reads the database with no violation"
