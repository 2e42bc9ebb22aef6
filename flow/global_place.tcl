source flow/common.tcl
read_stage 3_floorplan

# FENCES
# Global placement diverges on a fence as thin as a row strip (GPL-0305),
# so fences are lifted for it and restored for legalisation, with their
# cells moved straight into them.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    lappend fences [list [$group getName] [$region getRegionType] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# GATED REGISTERS
# A level that sets lift_gated_registers keeps the registers behind its
# register clock gates north of its macros and their channel mouths. On the
# lane, placement had put some stage registers beside the input register in
# the south strip and in the bank channels, 90 um from the crossbar that they
# feed: the routed lane of run lane-14 missed setup on those paths, and one
# such register's branch of the stage gate's tree broke the clock slew limit.
# The registers are moved straight north; legalisation spreads them.
if {[info exists lift_gated_registers] && $lift_gated_registers} {
  set floor 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set floor [expr {max($floor, [[$inst getBBox] yMax])}]
    }
  }
  set floor [expr {$floor + round($lift_gated_registers_above * [$block getDbUnitsPerMicron])}]
  set lifted 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$term getInst]
      if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      if {$y < $floor} {
        $inst setLocation $x $floor
        incr lifted
      }
    }
  }
  utl::info FLW 33 "$lifted gated registers moved north of the macros"
}

foreach fence $fences {
  lassign $fence name type x0 y0 x1 y1 insts
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    $inst setLocation \
      [expr {min(max($x, $x0), $x1 - [$master getWidth])}] \
      [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
  }
  utl::info FLW 31 "[llength $insts] cells moved into fence $name"
}
adopt_fence_cells

write_stage 4_global
