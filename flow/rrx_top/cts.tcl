# CLOCK TRUNK AND BALANCE ACROSS THE LEVELS
# The lanes come off the tree builder and take core_clk from a trunk of our
# own: one run from the southwest clock pin to a root under the middle of
# the lane row, then a binary tree of equal wire length to the eight lane
# pins, all of it in the rows just below the lanes. Every lane pin sits the
# same number of stages and the same wire length from the pin, so an error
# in the wire estimate moves all lanes alike. The trunk is routed on its own,
# with the rest of the design held back, and the route is kept: the routing
# stage freezes it as special wiring while the other nets are routed.
# Each lane's registers lie about the lane's mean clock arrival beyond its
# pin (written beside its slow view), the latest of them the view's
# max_clock_tree_path. The top's register tree, each lane's reset register
# and ctrl_clk's tree hang on the trunk through delay buffers that bring
# them level with the lanes' mean.
set view [open [dict get $block_libs slow]]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $view] -> lane_latency
close $view
set file [open [file join [file dirname [dict get $block_libs slow]] abstract_clock.txt]]
if {![regexp {^core_clk mean ([0-9.]+) ps} [read $file] -> lane_mean]} {
  utl::error FLW 75 "no mean clock arrival in the lane's abstract_clock.txt"
}
close $file
utl::info FLW 60 "lane insertion delay [format %.1f $lane_latency] ps, registers' mean [format %.1f $lane_mean] ps"

proc lane_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rrx_lane"} {
      lappend pins [list [lindex [$inst getLocation] 0] [$inst findITerm core_clk]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]
}

proc sta_pin {term} {
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# Each lane's reset register stands under its lane, so it takes its clock
# from that lane's branch of the trunk, delayed to the registers' time,
# rather than from the strip's register tree (trial t4: up to 124 ps late
# on that tree).
proc lane_reset_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.lane_rst_n} [$inst getName] -> lane]} {
      lappend pins $lane [$inst findITerm CLK]
    }
  }
  return $pins
}

proc clock_tree_before {} {
  foreach pin [lane_clock_pins] {
    $pin disconnect
  }
  foreach {lane pin} [lane_reset_clock_pins] {
    $pin disconnect
  }
}

# Mean arrival at a clock's registers in the top's own tree; the lanes'
# reset registers have trees of their own.
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^S?DF} [get_property $cell ref_name]] || [regexp {lane_rst_n} [get_full_name $cell]]} continue
    if {[get_property [lindex [get_property $pin clocks] 0] full_name] ne $clock} continue
    set total [expr {$total + [pin_arrival $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { return $term }
  }
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
}

# A new buffer between a net and some of its loads, at a given place.
proc add_buffer {master name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [input_term $buffer] connect $net
  [output_term $buffer] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Delay buffers go in right ahead of the load. The first batch counts 30 ps
# a buffer and fills three quarters of the gap, later ones count the delay
# that each buffer gave so far, and the arrival at the sinks that the load
# feeds is measured after each batch. A first batch for the whole gap put
# lane 7's reset register 12.6 ps past the goal (run top-18).
proc delay_load {load name measure goal} {
  global clock_delay_buffer
  set inserted 0
  set step 30.0
  estimate_parasitics -placement
  set start [eval $measure]
  set arrival $start
  while {1} {
    set gap [expr {$goal - $arrival}]
    if {$gap < 0.5 * $step || $inserted >= 80} break
    lassign [$load getAvgXY] found x y
    set share [expr {$inserted ? 1.0 : 0.75}]
    for {set count [expr {max(1, int($share * $gap / $step))}]} {$count > 0} {incr count -1} {
      add_buffer $clock_delay_buffer ${name}_delay$inserted [$load getNet] [list $load] $x $y
      incr inserted
    }
    estimate_parasitics -placement
    set arrival [eval $measure]
    set step [expr {max(5.0, ($arrival - $start) / $inserted)}]
  }
  utl::info FLW 61 "$name: $inserted delay buffers, sinks at [format %.1f $arrival] ps for [format %.1f $goal] ps"
}

# TRUNK CELLS
# A trunk cell stands on a strip row, centred on x, and is fixed there; a
# cell inside a fence joins it. It moves by whole sites until no pin lies
# within 0.3 um of the strip's M5 supply straps, so that each pin's via
# stack up to M5 stands clear of them.
proc strap_spans {} {
  global clock_strap_spans
  if {[info exists clock_strap_spans]} { return $clock_strap_spans }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane_bottom [[[[lindex [lane_clock_pins] 0] getInst] getBBox] yMin]
  set clock_strap_spans {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box yMax] < $lane_bottom - 10 * $dbu} continue
        lappend clock_strap_spans [list [expr {[$box xMin] - round(0.3 * $dbu)}] [expr {[$box xMax] + round(0.3 * $dbu)}]]
      }
    }
  }
  return $clock_strap_spans
}

proc pins_clear {master left} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set x0 [expr {$left + [$box xMin]}]
    set x1 [expr {$left + [$box xMax]}]
    foreach span [strap_spans] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
  }
  return 1
}

proc place_trunk_cell {master name x row} {
  global clock_trunk_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set left [expr {$row_x + round(($x - [[$inst getMaster] getWidth] / 2.0 - $row_x) / $site) * $site}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15} {
    if {[pins_clear [$inst getMaster] [expr {$left + $step * $site}]]} {
      set left [expr {$left + $step * $site}]
      break
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$left >= [$box xMin] && $left < [$box xMax] && $row_y >= [$box yMin] && $row_y < [$box yMax]} {
      [lindex [$region getGroups] 0] addInst $inst
    }
  }
  lappend clock_trunk_cells $inst
  return $inst
}

proc trunk_net {inst} {
  global clock_trunk_nets
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_net]
  $net setSigType CLOCK
  [output_term $inst] connect $net
  lappend clock_trunk_nets $net
  return $net
}

# The x of a node: the middle of its lanes' outer pins.
proc tree_x {pins} {
  set first [lindex [[lindex $pins 0] getAvgXY] 1]
  set last [lindex [[lindex $pins end] getAvgXY] 1]
  return [expr {($first + $last) / 2.0}]
}

# The register tree's head stands 12 um east of the last node that drives
# the lane nearest the root.
proc register_head_x {lanes} {
  set first [expr {([llength $lanes] / 2 - 1) / 2 * 2}]
  return [expr {[tree_x [lrange $lanes $first [expr {$first + 1}]]] + 12 * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc tree_nodes {pins} {
  if {[llength $pins] == 1} {
    return [tree_x $pins]
  }
  set half [expr {[llength $pins] / 2}]
  return [concat [tree_x $pins] [tree_nodes [lrange $pins 0 [expr {$half - 1}]]] [tree_nodes [lrange $pins $half end]]]
}

# A run of repeaters from x0 to x1 on one row, each stage at most one
# segment long; returns the net at the end of the run. A repeater keeps
# 6 um from every other trunk cell's x, moving back toward the run's start,
# so that mirror runs stay alike: where two trunk cells stood one above the
# other, the router found no way between their pin stacks.
proc clear_x {x toward} {
  global clock_trunk_planned
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($toward < $x ? -6 : 6) * $dbu}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other $clock_trunk_planned {
      if {abs($x - $other) < 6 * $dbu} {
        set x [expr {$other + $step}]
        set moved 1
      }
    }
  }
  return $x
}

proc trunk_run {feed name x0 x1 row segment} {
  global clock_trunk_buffer clock_trunk_planned
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stages [expr {int(ceil(abs($x1 - $x0) / ($segment * $dbu) - 1e-6))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [clear_x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}] $x0]
    lappend clock_trunk_planned $x
    set inst [place_trunk_cell $clock_trunk_buffer ${name}_repeater$stage $x [row_at $row $x]]
    [input_term $inst] connect $feed
    set feed [trunk_net $inst]
  }
  return $feed
}

# The first register of a clock tree that the tree builder made: its repair
# of long clock nets strings single buffers from the pin toward the root,
# and those are taken out, since the trunk carries the clock there.
proc tree_root {net} {
  set chain {}
  while {1} {
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set next [[output_term $inst] getNet]
    set fanout [llength [lmap term [$next getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$fanout != 1} { return [list [lindex $loads 0] $chain] }
    lappend chain $inst
    set net $next
  }
  return [list [lindex $loads 0] $chain]
}

proc detach_tree_root {net} {
  lassign [tree_root $net] root chain
  $root disconnect
  foreach inst $chain {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] || [$term isOutputSignal]} {
        set old [$term getNet]
        $term disconnect
        if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  return $root
}

# TRUNK ROWS
# The trunk keeps to the rows between the highest supply via stacks below
# the lanes and the lanes' south edge, where M6 has no supply shape. Its
# levels take rows a few apart, so that no two runs share a track.
proc trunk_rows {levels} {
  set block [ord::get_db_block]
  set lane_bottom [[[lindex [lane_clock_pins] 0] getInst] getBBox]
  set lane_bottom [$lane_bottom yMin]
  set floor 0
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [[$box getTechLayer] getName]
        }
        if {[lsearch -regexp $layers {^M[67]$}] < 0 || [$box yMax] > $lane_bottom} continue
        set floor [expr {max($floor, [$box yMax])}]
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $floor && [$box yMax] <= $lane_bottom} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 [lsort -unique -index 0 $rows]] {lindex $entry 1}]
  set spacing [expr {min(4, ([llength $rows] - 1) / ($levels - 1))}]
  if {$spacing < 2} {
    utl::error FLW 65 "only [llength $rows] rows between the supply stacks and the lanes for the trunk"
  }
  return [lmap level [lsearch -all $rows *] {
    if {$level % $spacing || $level / $spacing >= $levels} continue
    lindex $rows $level
  }]
}

# The rows are cut around the lanes' channels, so a cell takes the piece of
# its row that holds its x.
proc row_at {row x} {
  set y [[$row getBBox] yMin]
  foreach candidate [[ord::get_db_block] getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && $x >= [$box xMin] && $x < [$box xMax]} { return $candidate }
  }
  return $row
}

# TREE
# A node drives both halves of its lanes from the middle of their outer
# pins, and the last nodes drive the lane pins (through a tap under each
# pin, where the level's setup names one). A node's runs keep to the node's
# row, and its children stand one row further north, so that no two levels
# run on one row. An arm longer than a tree segment gets a cell of its own
# beside the node: a repeater in the arm put its input and output runs side
# by side on one row, and the router moved the root's net to M4 (222 um).
proc trunk_tree {feed pins level name} {
  global clock_trunk_rows clock_tap_buffer clock_trunk_buffer clock_trunk_taps clock_tree_segment
  set rows $clock_trunk_rows
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    if {$clock_tap_buffer eq ""} {
      $pin connect $feed
    } else {
      lassign [$pin getAvgXY] found x y
      set tap [place_trunk_cell $clock_tap_buffer ${name}_tap $x [row_at [lindex $rows end] $x]]
      [input_term $tap] connect $feed
      $pin connect [trunk_net $tap]
    }
    lappend clock_trunk_taps $pin $feed
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [tree_x $pins]
  set width [[[ord::get_db] findMaster $clock_trunk_buffer] getWidth]
  set half [expr {[llength $pins] / 2}]
  set shared ""
  foreach side {0 1} group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set child_x [tree_x $group]
    if {abs($child_x - $x) > $clock_tree_segment * $dbu} {
      set cell_x [expr {$x + ($side ? 1 : -1) * ($width / 2.0 + $dbu)}]
      set node [place_trunk_cell $clock_trunk_buffer ${name}_arm$side $cell_x [row_at [lindex $rows $level] $cell_x]]
      [input_term $node] connect $feed
      set net [trunk_net $node]
    } else {
      if {$shared eq ""} {
        set node [place_trunk_cell $clock_trunk_buffer $name $x [row_at [lindex $rows $level] $x]]
        [input_term $node] connect $feed
        set shared [trunk_net $node]
      }
      set net $shared
    }
    trunk_tree $net $group [expr {$level + 1}] ${name}_$side
  }
}

# TRUNK ROUTE
# The trunk's route is kept on its nets as the sequence of the router's
# wire records (points, vias, patches, pins), so that the routing stage can
# hold it and put it back exactly.
proc route_record {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend ops [list branch [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      7 { lappend ops [list via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        set index [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      9 {
        set term [$decoder getITerm]
        lappend ops [list iterm [[$term getInst] getName] [[$term getMTerm] getName]]
      }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      11 {}
      12 break
      default { utl::error FLW 66 "[$net getName]: wire record $op is not kept" }
    }
  }
  return $ops
}

proc route_restore {net ops} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach op $ops {
    set values [lrange $op 1 end]
    switch [lindex $op 0] {
      path { $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1] }
      branch { $encoder newPath [lindex $values 0] [lindex $values 2] }
      point { $encoder addPoint {*}[lrange $values 1 end] }
      via { $encoder addTechVia [$tech findVia [lindex $values 1]] }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
    }
  }
  $encoder end
}

# The same record as shapes: {wire layer x0 y0 x1 y1} for wires and
# patches, {via name x y} for vias, and {wide layer x0 y0 x1 y1} for each run
# on the trunk's layers longer than keep_length, drawn again one track wider
# on each side (a legal width of the layer) and 0.5 um short of its ends.
proc route_shapes {ops keep_length} {
  global clock_trunk_layers
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layers [split [string map {- " "} $clock_trunk_layers]]
  set shapes {}
  set junctions {}
  set layer ""
  set at {}
  foreach op $ops {
    set values [lrange $op 1 end]
    switch [lindex $op 0] {
      path {
        set layer [$tech findLayer [lindex $values 0]]
        set at {}
      }
      branch {
        set layer [$tech findLayer [lindex $values 1]]
        set at [dict get $junctions [lindex $values 0]]
      }
      point {
        lassign $values id x y extension
        set half [expr {[$layer getWidth] / 2}]
        if {$extension eq ""} { set extension $half }
        if {[llength $at] && ([lindex $at 0] != $x || [lindex $at 1] != $y)} {
          lassign $at x0 y0 extension0
          set low [expr {$x0 < $x || $y0 < $y ? $extension0 : $extension}]
          set high [expr {$x0 < $x || $y0 < $y ? $extension : $extension0}]
          set x_low [expr {min($x0, $x)}]
          set x_high [expr {max($x0, $x)}]
          set y_low [expr {min($y0, $y)}]
          set y_high [expr {max($y0, $y)}]
          set name [$layer getName]
          set wide [expr {$half + [$layer getPitch]}]
          set inset [expr {round($keep_length * $dbu / 4)}]
          set long [expr {[lsearch -exact $layers $name] >= 0 && $x_high - $x_low + $y_high - $y_low > $keep_length * $dbu}]
          if {$y0 == $y} {
            lappend shapes [list wire $name [expr {$x_low - $low}] [expr {$y - $half}] [expr {$x_high + $high}] [expr {$y + $half}]]
            if {$long} {
              lappend shapes [list wide $name [expr {$x_low + $inset}] [expr {$y - $wide}] [expr {$x_high - $inset}] [expr {$y + $wide}]]
            }
          } else {
            lappend shapes [list wire $name [expr {$x - $half}] [expr {$y_low - $low}] [expr {$x + $half}] [expr {$y_high + $high}]]
            if {$long} {
              lappend shapes [list wide $name [expr {$x - $wide}] [expr {$y_low + $inset}] [expr {$x + $wide}] [expr {$y_high - $inset}]]
            }
          }
        }
        set at [list $x $y $extension]
        dict set junctions $id [list $x $y $half]
      }
      via {
        lassign $values id name
        set via [$tech findVia $name]
        lassign $at x y
        lappend shapes [list via $name $x $y]
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set at [list $x $y [expr {[$layer getWidth] / 2}]]
        dict set junctions $id $at
      }
      rect {
        lassign $at x y
        lassign $values x0 y0 x1 y1
        lappend shapes [list wire [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $shapes
}

# Metal rectangles of a shape list on one layer, vias included.
proc shape_boxes {shapes layer} {
  set tech [ord::get_db_tech]
  set boxes {}
  foreach shape $shapes {
    lassign $shape kind name x0 y0 x1 y1
    if {$kind eq "wire" && $name eq $layer} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {$kind eq "via"} {
      foreach box [[$tech findVia $name] getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        lappend boxes [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

# The trunk as special wiring. A wide run is drawn only where it keeps a
# wide wire's spacing from every other net's shape on its layer.
proc freeze_trunk {nets keep_length} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set all {}
  foreach net $nets {
    dict set all [$net getName] [route_shapes [[odb::dbStringProperty_find $net clock_trunk_route] getValue] $keep_length]
  }
  set others {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        dict lappend others [[$box getTechLayer] getName] [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict for {name shapes} $all {
    foreach layer {M6 M7} {
      foreach box [shape_boxes $shapes $layer] {
        dict lappend others $layer [list $name {*}$box]
      }
    }
  }
  set widened 0
  set narrow 0
  foreach net $nets {
    set name [$net getName]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach shape [dict get $all $name] {
      lassign $shape kind layer x0 y0 x1 y1
      switch $kind {
        wire {
          odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
        via {
          odb::dbSBox_create $wire [$tech findVia $layer] $x0 $y0 NONE
        }
        wide {
          set spacing [[$tech findLayer $layer] getSpacing [expr {$y1 - $y0 < $x1 - $x0 ? $y1 - $y0 : $x1 - $x0}] 0]
          set clear 1
          foreach other [expr {[dict exists $others $layer] ? [dict get $others $layer] : {}}] {
            lassign $other owner a0 b0 a1 b1
            if {$owner eq $name} continue
            if {$a0 < $x1 + $spacing && $a1 > $x0 - $spacing && $b0 < $y1 + $spacing && $b1 > $y0 - $spacing} {
              set clear 0
              break
            }
          }
          if {$clear} {
            odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
            incr widened
          } else {
            incr narrow
          }
        }
      }
    }
    $net setSpecial
  }
  utl::info FLW 75 "$widened trunk runs drawn wide, $narrow left narrow beside other shapes"
}

# GUIDES
proc gcell_box {x y} {
  global clock_gcell
  lassign $clock_gcell step
  set box [odb::Rect]
  set x0 [expr {int($x / $step) * $step}]
  set y0 [expr {int($y / $step) * $step}]
  $box init $x0 $y0 [expr {$x0 + $step}] [expr {$y0 + $step}]
  return $box
}

proc span_box {x0 y0 x1 y1} {
  global clock_gcell
  lassign $clock_gcell step
  set box [odb::Rect]
  $box init [expr {int(min($x0, $x1) / $step) * $step}] [expr {int(min($y0, $y1) / $step) * $step}] \
    [expr {(int(max($x0, $x1) / $step) + 1) * $step}] [expr {(int(max($y0, $y1) / $step) + 1) * $step}]
  return $box
}

proc guide {net layer box} {
  odb::dbGuide_create $net [[ord::get_db_tech] findLayer $layer] [[ord::get_db_tech] findLayer $layer] $box 0
}

proc guide_stack {net from to x y} {
  set tech [ord::get_db_tech]
  for {set level [[$tech findLayer $from] getRoutingLevel]} {$level <= [[$tech findLayer $to] getRoutingLevel]} {incr level} {
    guide $net [[$tech findRoutingLayer $level] getName] [gcell_box $x $y]
  }
}

proc trunk_guides {net} {
  global clock_trunk_layers
  lassign [split $clock_trunk_layers -] run_layer drop_layer
  set pins {}
  foreach term [$net getBTerms] {
    lassign [$term getFirstPinLocation] found x y
    lappend pins [list port $x $y]
  }
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    set kind [expr {[[[$term getInst] getMaster] isBlock] ? "block" : "cell"}]
    if {[$term isOutputSignal]} {
      set pins [linsert $pins 0 [list $kind $x $y]]
    } else {
      lappend pins [list $kind $x $y]
    }
  }
  # The run lies on the driver's row, or on the first load's for a port.
  set run_y [lindex $pins 0 2]
  if {[lindex $pins 0 0] eq "port"} { set run_y [lindex $pins 1 2] }
  set xs [lmap pin $pins {lindex $pin 1}]
  guide $net $run_layer [span_box [tcl::mathfunc::min {*}$xs] $run_y [tcl::mathfunc::max {*}$xs] $run_y]
  foreach pin $pins {
    lassign $pin kind x y
    switch $kind {
      cell {
        # A pin on another row is reached down M5, so that the net leaves no
        # M6 in that row, where the cell's own output runs.
        if {[[gcell_box $x $y] yMin] == [[gcell_box $x $run_y] yMin]} {
          guide_stack $net M1 $run_layer $x $y
        } else {
          guide_stack $net M1 M5 $x $y
          guide $net M5 [span_box $x $y $x $run_y]
          guide_stack $net M5 $run_layer $x $run_y
        }
      }
      port {
        guide_stack $net M5 $drop_layer $x $y
        guide $net $drop_layer [span_box $x $y $x $run_y]
        guide_stack $net $run_layer $drop_layer $x $run_y
      }
      block {
        # A lane's pin is reached from the south on M5, under the lane's
        # obstruction.
        guide_stack $net M1 M5 $x $run_y
        guide $net M5 [span_box $x $y $x $run_y]
        guide $net M3 [span_box $x $y $x $run_y]
        guide_stack $net M3 M5 $x $y
      }
    }
  }
}

# The trunk is routed alone: every other net is made special for the
# moment, so that both routers pass it over. A spacing rule on the trunk's
# runs, to leave room for the wide drawing, broke the spacing between the
# runs and via pads of their own nets, and the router moved whole nets to
# M4; the wide drawing checks its room itself instead.
proc route_clock_trunk {} {
  global clock_trunk_nets clock_trunk_layers max_route_layer build clock_gcell
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set trunk [dict create]
  foreach net $clock_trunk_nets { dict set trunk [$net getName] 1 }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunk [$net getName]]} continue
    $net setSpecial
    lappend held $net
  }

  # The global router's guides are replaced by the trunk's own: each net
  # runs on M6 along its driver's row, drops on M5 to loads on other rows,
  # and reaches the cells' pins by a stack in their own GCell. Left to
  # itself the router put the arms next to the taps on M2 and M4 (up to
  # 114 um) and ran arms of two levels on one row.
  set_routing_layers -signal M2-$max_route_layer -clock $clock_trunk_layers
  global_route
  set grid [$block getGCellGrid]
  set clock_gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  foreach net $clock_trunk_nets {
    $net clearGuides
    trunk_guides $net
  }
  file mkdir $build/reports
  detailed_route -output_drc $build/reports/6_cts.trunk.drc.rpt -droute_end_iter 8 -verbose 0 {*}[expr {[info exists ::env(TRUNK_DRC_STEP)] ? {-drc_report_iter_step 1} : {}}]
  set markers 0
  if {[file exists $build/reports/6_cts.trunk.drc.rpt]} {
    set report [open $build/reports/6_cts.trunk.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  if {$markers} {
    utl::error FLW 67 "the trunk's route left $markers router markers"
  }

  foreach net $held { $net clearSpecial }
  foreach net $clock_trunk_nets {
    set record [route_record $net]
    set property [odb::dbStringProperty_find $net clock_trunk_route]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $net clock_trunk_route $record
    } else {
      $property setValue $record
    }
  }
  utl::info FLW 68 "[llength $clock_trunk_nets] trunk nets routed alone and kept"
}

# TRUNK DELAYS
# Later steps time the trunk on its own extraction: the delays of its cells
# and nets go into an SDF for each corner, which stays on the timer while
# the estimates change around it (the estimates put the lane pins 130 ps
# late, at M6's average capacitance, where the trunk has its tracks to
# itself). A head's own delay is left to the timer, since it drives an
# ordinary net.
proc write_trunk_sdf {cells} {
  global build
  set ports [lmap term [[ord::get_db_block] getBTerms] {
    expr {[[$term getNet] getSigType] eq "CLOCK" ? [$term getName] : [continue]}
  }]
  foreach scene {slow fast} {
    write_sdf -scene $scene -no_timestamp $build/6_cts.trunk.all.sdf
    set file [open $build/6_cts.trunk.all.sdf]
    set lines [split [read $file] \n]
    close $file
    set file [open $build/6_cts.trunk.$scene.sdf w]
    set block {}
    foreach line $lines {
      if {$line eq " (CELL"} { set block [list $line]; continue }
      if {![llength $block]} { puts $file $line; continue }
      lappend block $line
      if {$line ne " )"} continue
      set name ""
      foreach entry $block { if {[regexp {\(INSTANCE ([^)]*)\)} $entry -> name]} break }
      if {$name eq ""} {
        foreach entry $block {
          if {[regexp {^\s*\(INTERCONNECT (\S+) } $entry -> from]} {
            set inst [lindex [split $from /] 0]
            if {[string first / $from] < 0 ? [lsearch -exact $ports $from] < 0 : ![dict exists $cells $inst]} continue
          }
          puts $file $entry
        }
      } elseif {[dict exists $cells $name]} {
        puts $file [join $block \n]
      }
      set block {}
    }
    close $file
  }
  file delete $build/6_cts.trunk.all.sdf
}

proc clock_tree_annotate {} {
  global build
  foreach scene {slow fast} {
    if {[file exists $build/6_cts.trunk.$scene.sdf] && ![catch {sta::find_scene $scene} found] && $found ne "NULL"} {
      read_sdf -scene $scene $build/6_cts.trunk.$scene.sdf
    }
  }
}

# ARRIVALS
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_tree_after {} {
  global clock_trunk_buffer clock_head_buffer clock_register_head_buffer clock_trunk_rows clock_trunk_nets clock_trunk_cells clock_trunk_segment
  global clock_trunk_taps clock_trunk_planned lane_mean platform_dir build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_trunk_nets {}
  set clock_trunk_cells {}
  set clock_trunk_taps {}

  # ROOTS OF THE BUILT TREES
  set core_net [[$block findBTerm core_clk] getNet]
  set control_net [[$block findBTerm ctrl_clk] getNet]
  set register_root [detach_tree_root $core_net]
  set control_root [detach_tree_root $control_net]
  lappend clock_trunk_nets $core_net $control_net

  # ROWS
  # Control run, core run, one row for each level of nodes, taps.
  set lanes [lane_clock_pins]
  set node_levels [expr {int(ceil(log([llength $lanes]) / log(2)))}]
  set clock_trunk_rows [trunk_rows [expr {$node_levels + 3}]]

  # CORE RUN AND TREE
  # The core run starts 6 um east of the control run's first cell, both
  # clock pins being at the corner.
  set root_x [tree_x $lanes]
  lassign [$control_root getAvgXY] found control_x control_y
  lassign [[$block findBTerm ctrl_clk] getFirstPinLocation] found control_pin_x control_pin_y
  set clock_trunk_planned [concat [tree_nodes $lanes] [lmap pin $lanes {expr {[lindex [$pin getAvgXY] 1] + 6 * $dbu}}] \
    $control_x $control_pin_x [register_head_x $lanes]]
  lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
  set pin_x [clear_x $pin_x $root_x]
  set start [place_trunk_cell $clock_trunk_buffer clock_trunk_core $pin_x [row_at [lindex $clock_trunk_rows 1] $pin_x]]
  [input_term $start] connect $core_net

  # The tree goes in first, so that its mirror runs see the same cells.
  set tree_feed [odb::dbNet_create $block clock_trunk_root_feed]
  trunk_tree $tree_feed $lanes 2 clock_trunk_root
  set feed [trunk_run [trunk_net $start] clock_trunk_core $pin_x $root_x [row_at [lindex $clock_trunk_rows 1] $root_x] $clock_trunk_segment]
  foreach term [$tree_feed getITerms] {
    $term disconnect
    $term connect $feed
  }
  odb::dbNet_destroy $tree_feed

  # HEADS
  # Each lane's reset register hangs on the net to its lane pin, and the
  # top's register tree on the net into the last node next to the root, so
  # that every core_clk sink sees the trunk down to its last stage: an error
  # in the trunk's wire estimate then moves the top's registers with the
  # lanes. Hung on the root's input, the top's registers ran 48 to 100 ps
  # early on the routed trunk, whose wires gained half their capacitance
  # from the other nets (run top-18); hung on a lane pin's net, they came
  # 27 ps after the lanes' mean, since their own tree is longer than the
  # lanes' mean, and a late head cannot be corrected after routing (trial
  # top-19b). ctrl_clk's tree hangs on the end of the control run. The heads
  # stand on the row north of the trunk's levels: beside the root, a head's
  # pin stack broke the run's own spacing, and the router moved the whole
  # root net to M4.
  set heads {}
  set middle_pin [lindex $lanes [expr {[llength $lanes] / 2 - 1}]]
  set upper_net NULL
  foreach term [[dict get $clock_trunk_taps $middle_pin] getITerms] {
    if {[$term isOutputSignal]} {
      set upper_net [[input_term [$term getInst]] getNet]
    }
  }
  if {$upper_net eq "NULL"} {
    utl::error FLW 79 "no trunk node drives the lane pin's net"
  }
  set head_x [register_head_x $lanes]
  set head [place_trunk_cell $clock_register_head_buffer clock_registers_head $head_x [row_at [lindex $clock_trunk_rows end] $head_x]]
  [input_term $head] connect $upper_net
  set net [odb::dbNet_create $block clock_registers_head_net]
  $net setSigType CLOCK
  [output_term $head] connect $net
  $register_root connect $net
  dict set heads registers [list $head $register_root]

  foreach {lane pin} [lane_reset_clock_pins] {
    set lane_pin [lindex $lanes $lane]
    lassign [$lane_pin getAvgXY] found pin_x pin_y
    set head_x [expr {$pin_x + 6 * $dbu}]
    set head [place_trunk_cell $clock_head_buffer clock_lane_reset_head$lane $head_x [row_at [lindex $clock_trunk_rows end] $head_x]]
    [input_term $head] connect [dict get $clock_trunk_taps $lane_pin]
    set net [odb::dbNet_create $block clock_lane_reset_head${lane}_net]
    $net setSigType CLOCK
    [output_term $head] connect $net
    $pin connect $net
    dict set heads lane_reset_$lane [list $head $pin]
  }

  set pin_x $control_pin_x
  set start [place_trunk_cell $clock_trunk_buffer clock_trunk_control $pin_x [row_at [lindex $clock_trunk_rows 0] $pin_x]]
  [input_term $start] connect $control_net
  set feed [trunk_run [trunk_net $start] clock_trunk_control $pin_x $control_x [row_at [lindex $clock_trunk_rows 0] $control_x] $clock_trunk_segment]
  set head [place_trunk_cell $clock_head_buffer clock_control_head $control_x [row_at [lindex $clock_trunk_rows 0] $control_x]]
  [input_term $head] connect $feed
  set net [odb::dbNet_create $block clock_control_head_net]
  $net setSigType CLOCK
  [output_term $head] connect $net
  $control_root connect $net
  dict set heads control [list $head $control_root]
  utl::info FLW 69 "trunk of [llength $clock_trunk_cells] cells on [llength $clock_trunk_rows] rows from y = [format %.2f [expr {[[[lindex $clock_trunk_rows 0] getBBox] yMin] / double($dbu)}]] um"

  # The cells that the trunk's fixed cells overlap move aside before the
  # trunk is routed.
  adopt_fence_cells
  detailed_placement

  # TRUNK ON ITS EXTRACTION
  route_clock_trunk
  # The extraction reaches the timer only through a written SPEF (a timer
  # fed by the extraction directly saw far less wire delay; run top-11).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/6_cts.trunk.spef
  read_spef $build/6_cts.trunk.spef
  set arrivals {}
  foreach pin $lanes {
    lappend arrivals [pin_arrival [sta_pin $pin]]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 62 "lane pins on the trunk's extraction at [join [lmap a $arrivals {format %.1f $a}] {, }] ps (spread [format %.1f [expr {$latest - $earliest}]] ps)"
  set cells {}
  foreach inst $clock_trunk_cells {
    if {![string match *_head* [$inst getName]]} { dict set cells [$inst getName] 1 }
  }
  write_trunk_sdf $cells
  foreach net $clock_trunk_nets {
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
  }

  # TOP REGISTERS
  # The top's registers go to the lane registers' mean, to which the lane's
  # port budgets count, plus the level's offset for the corners' drift
  # (flow/rrx_top/setup.tcl).
  global clock_goal_offset
  set goal [expr {$mean + $lane_mean + $clock_goal_offset}]
  utl::info FLW 70 "lane registers' mean at [format %.1f [expr {$mean + $lane_mean}]] ps, goal [format %.1f $goal] ps"
  estimate_parasitics -placement
  utl::info FLW 71 "lane pins on placement estimates at [join [lmap pin $lanes {format %.1f [pin_arrival [sta_pin $pin]]}] {, }] ps"
  clock_tree_annotate
  utl::info FLW 74 "lane pins on the trunk's delays at [join [lmap pin $lanes {format %.1f [pin_arrival [sta_pin $pin]]}] {, }] ps"
  lassign [dict get $heads registers] head root
  delay_load $root clock_registers {register_arrival core_clk} $goal
  lassign [dict get $heads control] head root
  delay_load $root clock_control {register_arrival ctrl_clk} $goal
  foreach {lane pin} [lane_reset_clock_pins] {
    set name [[$pin getInst] getName]
    delay_load $pin clock_lane_reset_$lane "pin_arrival \[get_pins {$name/CLK}\]" $goal
  }

  # The trunk's cells and nets stay as routed. Supplies are joined first,
  # since the global connection skips cells that are not to be touched.
  global_connect
  set_dont_touch [concat [lmap inst $clock_trunk_cells {get_cells [$inst getName]}] \
    [lmap net $clock_trunk_nets {get_nets [$net getName]}]]

  # No net carries a non-default rule through global routing (see the
  # routing stage's hook below), the tree builder's own root rules included.
  set lifted 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr lifted
    }
  }
  utl::info FLW 64 "non-default rules taken off $lifted nets for global routing"
}

# CORRECTION ON THE ROUTED PARASITICS
# The repair stage calls this on the routed SPEF, before its first repair:
# each head gains delay buffers until the sinks behind it sit at the lane
# pins' routed mean plus the lane registers' mean and the level's offset,
# the goal of the clock stage taken on the routed wires. Every core_clk sink hangs on
# a lane pin's net, so the trunk's error moves them all alike; ctrl_clk's
# tree has a run of its own from its pin, whose routed wires are not those
# of its lone extraction.
# The loads at the end of a head's delay chain, and where they lie. New
# delay buffers go there, so that the only wires that they change are the
# chain's short ones: ahead of the head's own long net, one buffer moved
# the top's registers by 92 ps on placement estimates (trial e2), whose
# clock wire resistance is well above the routed wire's.
proc chain_end {prefix head} {
  set block [ord::get_db_block]
  set inst [$block findInst $head]
  if {$inst eq "NULL"} {
    utl::error FLW 76 "no clock head $head in the routed database"
  }
  while {1} {
    set net [[output_term $inst] getNet]
    set loads [lmap term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![regexp "^${prefix}_delay\\d+$" [$next getName]]} break
    set inst $next
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [[lindex $loads 0] getAvgXY] found x y
  return [list [lmap term $loads {sta_pin $term}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc correct_chain {prefix head measure goal} {
  global clock_delay_buffer
  set start [eval $measure]
  set arrival $start
  set added 0
  set step 25.0
  for {set move 0} {$move < 20} {incr move} {
    set gap [expr {$goal - $arrival}]
    if {abs($gap) < 0.5 * $step} break
    # A late chain is left as it is: removing buffers inside the
    # incremental global route crashed the router's net bookkeeping
    # (GlobalRouter::removeNet, flow/rrx_top/setup.tcl).
    if {$gap < 0} break
    set name ${prefix}_delay[expr {100 + $added}]
    lassign [chain_end $prefix $head] loads x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr added
    set before $arrival
    set arrival [eval $measure]
    set step [expr {max(5.0, abs($arrival - $before))}]
  }
  utl::info FLW 77 "$prefix: $added delay buffers added, sinks from [format %.1f $start] to [format %.1f $arrival] ps for [format %.1f $goal] ps"
}

proc clock_tree_correct {} {
  global lane_mean clock_goal_offset
  set lanes [lane_clock_pins]
  set arrivals [lmap pin $lanes {pin_arrival [sta_pin $pin]}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set goal [expr {$mean + $lane_mean + $clock_goal_offset}]
  utl::info FLW 78 "lane pins on the routed parasitics at [join [lmap a $arrivals {format %.1f $a}] {, }] ps; goal [format %.1f $goal] ps"
  correct_chain clock_registers clock_registers_head {register_arrival core_clk} $goal
  correct_chain clock_control clock_control_head {register_arrival ctrl_clk} $goal
  foreach {lane pin} [lane_reset_clock_pins] {
    set name [[$pin getInst] getName]
    correct_chain clock_lane_reset_$lane clock_lane_reset_head$lane "pin_arrival \[get_pins {$name/CLK}\]" $goal
  }
}

# THE LAST GLOBAL ROUTE
# With a rule on the trunk, the routing stage's incremental route stopped on
# GRT-0229 (an edge usage of 65535, an underflow): after the repair at GCell
# 757, 1 (run top-11); at the first repair move at GCell 139, 33 with the
# rules taken off after the first route (top-12); and with them taken off
# before -start_incremental (trial g2). With no rule on any net, the repair
# passed (trial g3), and the incremental route then raised GRT-0115
# (congestion) without printing any report (trial g4). So the incremental
# route may end congested, and the whole design is then routed again, which
# must end without overflow (23 s, none on any layer, trial g5).
# The routing stage calls this hook after -start_incremental.
proc clock_tree_routed {} {
  set ::congestion_args {-allow_congestion}
  trace add execution global_route leave clock_tree_route_again
}

proc clock_tree_route_again {command code result op} {
  if {$code != 0 || [lsearch -exact $command -end_incremental] < 0} return
  utl::info FLW 63 "global route again after the incremental route"
  global_route -congestion_report_file $::build/reports/7_groute.final.rpt \
    -congestion_iterations $::route_congestion_iterations -verbose {*}$::critical_args
}

# DETAILED ROUTING
# The router rerouted a trunk drawn in any other way (top-13 took it down
# to M2 under a width rule, top-14 to M4 around the supply stacks), so the
# trunk is special wiring while the other nets are routed, and its own
# route is put back afterwards for extraction.
proc clock_tree_before_detailed_route {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbStringProperty_find $net clock_trunk_route] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net clearGuides
    lappend nets $net
  }
  freeze_trunk $nets 2.0
  utl::info FLW 72 "[llength $nets] trunk nets held as special wiring"
}

proc clock_tree_after_detailed_route {} {
  set restored 0
  foreach net [[ord::get_db_block] getNets] {
    set property [odb::dbStringProperty_find $net clock_trunk_route]
    if {$property eq "NULL"} continue
    $net destroySWires
    $net clearSpecial
    route_restore $net [$property getValue]
    incr restored
  }
  utl::info FLW 73 "$restored trunk nets back on their own route"
}
