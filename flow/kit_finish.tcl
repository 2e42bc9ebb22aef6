# KIT-UPDATE FINISH
# The flow's finish (flow/finish.tcl) on an ECO build, with the odd gaps
# beside SLVT cells closed first.
#
# The detailed placer fills each gap with fillers of the implant of the cell
# on its left (of the cell on its right at a row's start). The update bans
# the one-site SLVT filler (FILLERxp5_ASAP7_75t_SL) and keeps the two-site
# one, so a gap of an odd number of sites after an SLVT cell can't be
# filled: run kit-e9's finish stopped on DPL-0002 (gap of 3 sites at
# (14.80, 0.54) between hold12771 and hold12820). The routed cells can't
# move, so such gaps are closed before the fill (close_odd_slvt_gaps).
# Swapping each deciding SLVT cell for its LVT cell, the first way tried,
# took 115 cells of the lane, some on its worst paths, and setup at the
# finish fell from +21.3 ps (round 3) to +2.4 ps at SS.
source flow/common.tcl
source flow/kit_cells.tcl

if {![info exists kit_update] || $build eq "build/$design"} {
  utl::error FLW 110 "the kit-update finish needs FLOW_TRIAL=flow/kit_update.tcl and a FLOW_BUILD of its own"
}

# The gaps of an odd number of sites that an SLVT cell decides, each as
# its row, first x, number of sites, deciding cell and the cells on its
# left and right (empty at a row's end). A row's cells are every placed
# instance whose box lies across the row, macros included, in order of x;
# a gap runs between two of them or to a row's end.
proc odd_slvt_gaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax] {}]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    # A standard cell starts on a row; a macro may not, so it is laid
    # against every row.
    if {[[$inst getMaster] isBlock]} {
      set ys [dict keys $rows]
    } else {
      set ys {}
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
        lappend ys $y
      }
    }
    foreach y $ys {
      if {![dict exists $rows $y]} continue
      lassign [dict get $rows $y] row x0 x1 y1 cells
      if {[$box yMin] < $y1 && [$box yMax] > $y} {
        lappend cells [list [$box xMin] [$box xMax] $inst]
        dict set rows $y [list $row $x0 $x1 $y1 $cells]
      }
    }
  }
  set found {}
  dict for {y entry} $rows {
    lassign $entry row x0 x1 y1 cells
    set site [[$row getSite] getWidth]
    set cells [lsort -integer -index 0 $cells]
    set left {}
    set left_end $x0
    foreach cell [concat $cells [list [list $x1 $x1 {}]]] {
      lassign $cell cell_x0 cell_x1 inst
      set gap [expr {($cell_x0 - $left_end) / $site}]
      if {$gap > 0 && $gap % 2} {
        set decider [expr {$left ne "" ? $left : $inst}]
        if {$decider ne "" && [is_slvt $decider]} {
          lappend found [list $row $left_end $gap $decider $left $inst]
        }
      }
      set left $inst
      set left_end [expr {max($left_end, $cell_x1)}]
    }
  }
  return $found
}

proc is_slvt {inst} {
  return [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
}

# The LVT cell of an SLVT instance's master, which must have the same
# footprint and pin shapes.
proc lvt_twin {inst} {
  set master [$inst getMaster]
  set name [regsub {_SL$} [$master getName] _L]
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    utl::error FLW 111 "no LVT cell $name for [$inst getName]"
  }
  if {![same_footprint $twin $master]} {
    utl::error FLW 112 "$name differs from [$master getName] in footprint or pin shapes"
  }
  return $twin
}

# Worst setup slack at any pin of an instance, on the last round's
# extraction.
proc instance_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each odd gap gets a one-site LVT filler at its left end, so that the
# placer fills the rest beside it with LVT fillers and the gap is LVT from
# end to end, as the frozen fill makes a gap beside an LVT cell; at a row's
# start, where the cell on the right decides, the filler goes at the row's
# start. This leaves every cell and its timing as it was. One case would
# leave a one-site LVT strip between two SLVT cells, narrower than any
# LVT cell: a one-site gap between two of them. There, of the two cells,
# the one with more setup slack takes its LVT cell (lvt_twin): the left one
# makes the placer fill the gap with LVT, the right one joins the gap's
# one-site LVT filler.
proc close_odd_slvt_gaps {} {
  global build
  set block [ord::get_db_block]
  set filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
  if {$filler eq "NULL" || [$filler getWidth] != [[[lindex [$block getRows] 0] getSite] getWidth]} {
    utl::error FLW 115 "no one-site LVT filler FILLERxp5_ASAP7_75t_L"
  }
  read_spef $build/9_eco.spef
  set placed 0
  set swapped {}
  foreach gap [odd_slvt_gaps] {
    lassign $gap row x sites decider left right
    if {$sites == 1 && $left ne "" && $right ne "" && [is_slvt $left] && [is_slvt $right]} {
      set slow [expr {[instance_slack $left] >= [instance_slack $right] ? $left : $right}]
      lappend swapped [list [$slow getName] [[$slow getMaster] getName] [instance_slack $slow]]
      $slow swapMaster [lvt_twin $slow]
      if {$slow eq $left} {
        continue
      }
    }
    set inst [odb::dbInst_create $block $filler kit_vt_fill_[incr placed]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
  }
  set left [llength [odd_slvt_gaps]]
  if {$left} {
    utl::error FLW 113 "$left gaps of an odd number of sites beside SLVT cells are left"
  }
  utl::info FLW 114 "odd gaps beside SLVT cells: $placed one-site LVT fillers placed, [llength $swapped] SLVT cells swapped for their LVT cells"
  set file [open $build/reports/final.vt_gaps.txt w]
  puts $file "lvt_fillers_placed $placed"
  puts $file "slvt_swapped_to_lvt [llength $swapped]"
  foreach entry $swapped {
    puts $file [format "swapped %s %s setup_slack_ps %.1f" {*}$entry]
  }
  close $file
}

rename filler_placement kit_filler_placement
proc filler_placement {args} {
  close_odd_slvt_gaps
  kit_filler_placement {*}$args
}

source flow/finish.tcl
