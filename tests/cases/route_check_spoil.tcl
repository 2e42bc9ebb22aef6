# Spoils the routed lane in two ways for the route check
# (flow/route_check.tcl), which must fail on each:
#   SPOIL=bare   the wires of one routed signal net are removed;
#   SPOIL=moved  one routed cell in the core's middle moves four sites, so
#                that its pins sit on other nets' wires.
# Writes ROUTE_CHECK_DB.
read_db $::env(ROUTE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  set routed 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr routed }
  }
  if {$routed < 3} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} { error "no routed cell found" }
switch $::env(SPOIL) {
  bare {
    foreach term [$best getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        puts "spoiled: wires of [$net getName] removed"
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  moved {
    lassign [$best getLocation] x y
    set site [[lindex [$block getRows] 0] getSite]
    $best setLocation [expr {$x + 4 * [$site getWidth]}] $y
    puts "spoiled: [$best getName] moved four sites"
  }
  default { error "SPOIL is bare or moved" }
}
write_db $::env(ROUTE_CHECK_DB)
