source flow/common.tcl

# Each corner's view is written in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output. The views leave
# out the port driver, which write_timing_model would add to every arc.
set corner $::env(CORNER)
set ::block_view 1
set ::clock_tree_built 1
read_libraries $corner
read_db $build/final.odb
read_constraints
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The extraction reaches the timer only through a SPEF: extracted in the
# session and not read back, the wires carried no delay, and the lane's view
# gave an insertion delay of 212.7 ps against 322.0 ps read from the SPEF
# (runs lane-12 and top-11).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef

# INPUT SLEW
# The top drives the lane's inputs over nets that span the lanes, and a
# check written at one input edge holds only for that edge: at SS the setup
# of every input rose by 55.7 ps from a sharp edge to 150 ps and by 83 ps to
# 250 ps. A view written at a sharp edge and with no limit on its inputs
# let the top leave 2,056 lane pins over 320 ps (run top-14): the top's own
# timing gave lane 7's bcast_rd_en[9] 57.9 ps of slack with a 1.75 ns edge,
# where the flat timing missed setup by 504.8 ps. So the view is written at
# several input edges and each setup and hold check becomes a table over the
# input's transition. Every input but the clock takes the cells' own slew
# limit, the table's last point, so that the top buffers the nets that it
# drives into the lane and its slew check counts the lane's pins.
set view_slews {0 40 80 160 320}
set view_slew_limit 320
set data_inputs [all_inputs -no_clocks]
set views {}
foreach slew $view_slews {
  set_input_transition $slew $data_inputs
  set view $build/abstract_${corner}_slew$slew.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $view
  lappend views $view
}

# The views must differ only in their scalar checks; each check's values
# then make one table.
set check_pattern {(rise|fall)_constraint\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);\s*\}}
set view_parts {}
set view_values {}
foreach view $views {
  set file [open $view]
  set text [read $file]
  close $file
  set parts {}
  set kinds {}
  set values {}
  set start 0
  foreach {whole kind value} [regexp -all -inline -indices $check_pattern $text] {
    lappend parts [string range $text $start [expr {[lindex $whole 0] - 1}]]
    lappend kinds [string range $text {*}$kind]
    lappend values [string range $text {*}$value]
    set start [expr {[lindex $whole 1] + 1}]
  }
  lappend parts [string range $text $start end]
  if {![llength $values]} { error "no scalar check in $view" }
  if {[llength $view_parts] && $parts ne [lindex $view_parts 0]} {
    error "$view differs from [lindex $views 0] outside its checks"
  }
  lappend view_parts $parts
  lappend view_values $values
}
set index [join [lmap slew $view_slews { format %.5f $slew }] ", "]
set merged [lindex $parts 0]
for {set i 0} {$i < [llength $kinds]} {incr i} {
  set row [join [lmap values $view_values { lindex $values $i }] ", "]
  append merged "[lindex $kinds $i]_constraint(input_slew) \{\n"
  append merged "          index_1(\"$index\");\n"
  append merged "          values(\"$row\");\n"
  append merged "        \}"
  append merged [lindex $parts [expr {$i + 1}]]
}
set template "  lu_table_template(input_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
if {![regsub {\n(  lu_table_template\(template_1\))} $merged "\n$template\\1" merged]} {
  error "no table template in the view"
}
set limited [regsub -all {(\n    pin\("[^"]+"\) \{\n(\s+)direction : input;\n)} $merged \
  "\\1\\2max_transition : $view_slew_limit;\n" merged]
# The clock's and the supplies' pins keep no limit.
set unlimited 0
foreach pin {core_clk VDD VSS} {
  incr unlimited [regsub "(pin\\(\"$pin\"\\) .\\n\\s+direction : input;\\n)\\s+max_transition : \[0-9\]+;\\n" \
    $merged {\1} merged]
}
if {$limited - $unlimited != [llength $data_inputs] || $unlimited != 3} {
  error "slew limits on $limited input pins, $unlimited of them clock or supply; [llength $data_inputs] data inputs"
}
set file [open $build/abstract_$corner.lib w]
puts -nonewline $file $merged
close $file
puts "view: [llength $kinds] checks over input slews of $view_slews ps, limit $view_slew_limit ps on [llength $data_inputs] inputs"

# CLOCK MEAN
# The lane's port budgets count from its registers' mean clock arrival, so
# the top brings its own registers to that time beyond each lane's pin. The
# view gives only the earliest and the latest register.
if {$corner eq "slow"} {
  set file [open $build/abstract_clock.txt w]
  puts $file [format "core_clk mean %.1f ps" [mean_clock_arrival core_clk]]
  close $file
  write_abstract_lef -bloat_occupied_layers $build/abstract.lef
}
