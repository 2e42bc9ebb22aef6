source flow/common.tcl

# One mode a session, since constraints read in a session add up.
set ::clock_tree_built 1
read_libraries [dict keys $corners]
read_db $build/final.odb
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/final.spef
}
set flow_sdc constraints/$design/$::env(MODE).sdc
read_constraints
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)

# PIN ORDER
# Signal pins by edge, south and north from west to east, west and east
# from south to north.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    set along [expr {$edge in {south north} ? $x : $y}]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $along [$term getName] $layer $x $y]
  }
}
set file [open $::env(PIN_ORDER) w]
puts $file [format "%-6s %5s  %-24s %-5s %10s %10s" edge order pin layer x_um y_um]
foreach edge {south west north east} {
  set order 0
  foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $entry - - name layer x y
    puts $file [format "%-6s %5d  %-24s %-5s %10.3f %10.3f" $edge [incr order] $name $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $file
