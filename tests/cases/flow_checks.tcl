# Spoils the placed lane once for each flow check and expects each check to
# stop the run.
source flow/common.tcl
read_stage 5_place
set block [ord::get_db_block]
set missed {}

proc expect_stop {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "stopped as expected: $name: $message"
  } else {
    puts "NOT STOPPED: $name"
    lappend ::missed $name
  }
}

# Unconnected supply
set inst [lindex [$block getInsts] 0]
[$inst findITerm VDD] disconnect
expect_stop "open supply pin" check_supplies
global_connect

# Overlapping macros
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation $x $y
[lindex $banks 1] setPlacementStatus FIRM
expect_stop "overlapping macros" check_macros

# Constraint that matches nothing
set flow_sdc tests/cases/unmatched.sdc
expect_stop "constraint matching nothing" read_constraints

# Unconstrained endpoints
delete_clock [get_clocks core_clk]
expect_stop "unconstrained endpoints" check_constraints

if {[llength $missed]} {
  puts "flow checks missed: $missed"
  exit 1
}
puts "flow checks: all four stop the run"
