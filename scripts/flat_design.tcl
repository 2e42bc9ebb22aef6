source flow/platform.tcl
sta::set_thread_count 1
# LIB_DIR names another folder of the cells' Liberty, such as the kit
# update's (tests/kit_eco.mk); the SRAM's view stays the kit's.
if {[info exists ::env(LIB_DIR)] && $::env(LIB_DIR) ne ""} {
  set lib_dir $::env(LIB_DIR)
}

set mode $::env(MODE)
set corner $::env(CORNER)
set corner_tag [dict get $corners $corner]
set lane_out $::env(LANE_OUT)
set top_out $::env(TOP_OUT)
set reports $::env(REPORTS)
file mkdir $reports

# The kit's fast RVT view lacks a few arcs of the slow one, and the SRAM's
# single view stands in every corner.
suppress_msg 1111
suppress_msg 1140
suppress_msg 1212

# Latest arrival of a rising clock edge at a pin, in ps, by clock.
proc late_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc require {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

# Warnings while reading parasitics mean that the SPEF and the netlist
# disagree, so they stop the run like errors.
proc quiet_read {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set log [sta::redirect_string_end]
  if {$log ne ""} { puts [join [lrange [split $log \n] 0 19] \n] }
  if {$failed} { error $message }
  if {[regexp -line {^(Warning|Error).*$} $log line]} { error "[lindex $args end]: $line" }
}

# LIBRARIES
# The sequential views come from copies whose clock gates pass both clock
# edges with the shift enable held at 1.
foreach lib [concat [corner_libs $corner_tag] $sram_lib] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(SEQ_LIBERTY)/[file tail $lib]
  }
  read_liberty [require $lib]
}

# NETLISTS
read_verilog [require $lane_out/layout/final.v]
read_verilog [require $top_out/layout/final.v]
link_design rrx_top

set lanes [get_cells -filter "ref_name == rrx_lane" *]
if {![llength $lanes]} { error "rrx_top holds no rrx_lane instance" }
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    error "[get_full_name $lane] is not linked to the lane netlist"
  }
}
puts "flat design: rrx_top with [llength $lanes] rrx_lane copies"

# PARASITICS
set spef [dict get $::env(SPEF_NAMES) $corner].spef
quiet_read read_spef [require $top_out/parasitics/$spef]
foreach lane $lanes {
  quiet_read read_spef -path [get_full_name $lane] [require $lane_out/parasitics/$spef]
}

# CONSTRAINTS
# The built tree sets the port budgets' reference pins, as in sign-off.
set ::clock_tree_built 1
source [require constraints/rrx_top/$mode.sdc]
if {[info exists ::env(EXTRA_CONSTRAINTS)] && $::env(EXTRA_CONSTRAINTS) ne ""} {
  source [require $::env(EXTRA_CONSTRAINTS)]
}
set_propagated_clock [all_clocks]

# The checks read arrivals straight from the timing graph, so it is
# brought up to date here.
sta::worst_slack -max
