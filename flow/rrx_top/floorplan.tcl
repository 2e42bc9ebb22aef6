set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster rrx_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# LANES
# Lanes 0 to 7 stand west to east along the north edge, unflipped so that
# every copy sits on the same tracks. Origins are on the M5 pitch, which is
# also the M4 pitch, so the lane pins meet the top's tracks.
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} { lappend lanes [list [$inst getName] $inst] }
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
set lane_count [llength $lanes]

set core_width [snap [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}] $site_width]
set core_height [snap [expr {$strip_height + $lane_height + $north_gap}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set lane_y [expr {floor(($core_margin + $core_height - $north_gap - $lane_height) / 0.048) * 0.048}]
set lane_x $core_margin
foreach inst $lanes {
  $inst setOrient R0
  $inst setLocation [expr {round([snap $lane_x 0.048] * $dbu)}] [expr {round($lane_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set lane_x [expr {[snap $lane_x 0.048] + $lane_width + $lane_channel}]
}
utl::info FLW 40 "$lane_count lanes placed, core [format %.3f $core_width] x [format %.3f $core_height] um"

# CHANNELS
# The channels between lanes carry wiring only: blockages keep global
# placement out of them, and the rows there are cut with the taps.
set lane_boxes [lmap inst $lanes {$inst getBBox}]
foreach west [lrange $lane_boxes 0 end-1] east [lrange $lane_boxes 1 end] {
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$east yMax]
}

# SOUTH STRIP FENCES
# Queue and swizzle sit in the middle, under the issue pins. The core reset
# synchronizer and issue_ready's register sit at the west end of the issue
# block, beside the issue_ready pin, which has 438 ps from the clock and
# which the synchronizer's first stage clears at once. The control registers
# and their reset synchronizer sit west of that, or at the die's west end,
# next to the clock pins, if the level's setup says so. The scheduler is
# left free and follows the control block's reads. Each fence spans the
# core's height, whose only rows there are the strip's, so that cells placed
# over a lane join it on their way down. A cell that matches two fences
# joins the first.
set core_top [expr {round(($core_margin + $core_height) * $dbu)}]
set issue_west [expr {$die_width / 2 - $issue_width / 2}]
set reset_west [expr {$issue_west - $reset_width}]
set control_west [expr {$control_beside_issue ? $reset_west - $control_width : $core_margin}]
foreach {name x0 x1 patterns} [list \
  control $control_west [expr {$control_west + $control_width}] $control_cells \
  reset $reset_west $issue_west $reset_cells \
  issue $issue_west [expr {$die_width / 2 + $issue_width / 2}] $issue_cells] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_margin * $dbu)}] [expr {round($x1 * $dbu)}] $core_top
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell [get_cells $patterns] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr count
  }
  utl::info FLW 41 "$count cells fenced into $name"
}

# TAPS
# The row cut around each lane is as wide as a channel, so no row is left
# in the channels.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $lane_channel -halo_width_y $macro_halo

# POWER GRID
# Strip rails on M1 and M2 with M5 straps, an M8 and M9 mesh over the whole
# block, via stacks from the mesh down to the lanes' M5 straps, and a band of
# M6 and M7 stripes across the middle of each lane.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lane strap extent
set lane_bottom [expr {[[[lindex $lanes 0] getBBox] yMin] / double($dbu)}]
set strap_bottom {}
set strap_top {}
foreach term [$lane_master getMTerms] {
  if {[$term getName] ne "VDD"} continue
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend strap_bottom [expr {$lane_bottom + [$box yMin] / double($dbu)}]
      lappend strap_top [expr {$lane_bottom + [$box yMax] / double($dbu)}]
    }
  }
}
set strap_bottom [tcl::mathfunc::min {*}$strap_bottom]
set strap_top [tcl::mathfunc::max {*}$strap_top]
set strap_middle [expr {($strap_bottom + $strap_top) / 2}]

# M8 pairs
# Over the strip and the lanes' south end, where the top's M6 wires run (up
# to 14 um into the lanes on run top-16), the pairs stand 20 um apart from
# 0.8 um up the core, as on run top-16. Above, they stand 10 um apart and
# wider, placed so that a VSS and a VDD strap straddle the lanes' strap
# middle: sign-off ties each lane's whole current to the middle of every M5
# pin strap, and a 0.12 um M5 strap has 3.9 ohm per um. On run top-16 the
# nearest stacks stood 3.4 um (VDD) and 5.8 um (VSS) from it, which alone
# took 26 and 34 mV. A last pair under the port buffer rows crosses the
# strap ends; pdngen wants a pair's whole width above its offset inside the
# core, and the pair ends 1 um below the rows (PORT BUFFER ROWS says why).
set south_width 1.6
set south_offset 0.8
set south_reach 20.0
set m8_spacing 0.8
set south_pairs [expr {int(floor(($lane_bottom + $south_reach - $core_margin - $south_offset) / $mesh_pitch)) + 1}]
set south_top [expr {$south_offset + ($south_pairs - 1) * $mesh_pitch + 1.5 * $south_width + $m8_spacing}]

set m8_width 2.0
set m8_pitch [expr {$mesh_pitch / 2}]
set pair_step [expr {$m8_width + $m8_spacing}]
set m8_first [expr {fmod($strap_middle - $pair_step / 2 - $core_margin, $m8_pitch)}]
set m8_first [expr {$m8_first + ceil(($south_top + $m8_spacing + $m8_width / 2 - $m8_first) / $m8_pitch) * $m8_pitch}]
set north_vss [expr {$core_height - $north_rows * $row_height - 1.0 - 2 * $m8_width - $m8_spacing}]
set m8_pairs [expr {int(floor(($north_vss - $m8_width - $m8_spacing - $pair_step - $m8_first) / $m8_pitch)) + 1}]
utl::info FLW 45 "[format %.3f $strap_middle] um strap middle, M8 pairs: $south_pairs at [format %.0f $mesh_pitch] um, $m8_pairs at [format %.0f $m8_pitch] um, one at the north edge"

# M9 over the bump columns
# The plan puts a VDD bump every 50 um from (25, 25) and a VSS bump halfway
# between, each on a 16 um pad. With an odd number of straps per rail in a
# bump pitch, three of the rail's M9 straps stand under each of its pads.
set bump_pitch 50.0
set vdd_bump_x 25.0
set m9_pitch [expr {$bump_pitch / 7}]
set m9_width 2.0
set m9_first [expr {fmod($vdd_bump_x - $m9_pitch / 2 - $core_margin, $m9_pitch)}]
if {$m9_first < $m9_width / 2} {
  set m9_first [expr {$m9_first + $m9_pitch}]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width $south_width -spacing $m8_spacing -pitch $mesh_pitch \
  -offset $south_offset -number_of_straps $south_pairs
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_first -number_of_straps $m8_pairs
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $mesh_pitch \
  -offset $north_vss -number_of_straps 1
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_first
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The M5-to-M8 stacks keep their V5 to V7 cuts 0.078 um apart and their
# arrays at six by six: by default the cuts stood 34 nm apart and each M6 pad
# spanned the 1.6 um M8 strap, which the kit's deck flags (V6.S.1-2-3 at
# 45 nm, M6.W.2 at 640 nm tall; run signoff-3). The widest pad is then
# 0.444 um and the closest cuts 46 nm apart (trial p1).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Middle band
# Three M6 stripes of each rail lie along the strap middle, VSS below it and
# VDD above, so that every strap meets seven-cut V5 arrays 0.35 um from its
# middle and every 0.64 um after. pdngen drops the first VDD stripe at a gap
# of 0.096 um across the middle, so the gap there is 0.146 um.
set band_width 0.544
set band_spacing 0.096
set band_gap 0.146
set band_stripes 3
set band_step [expr {$band_width + $band_spacing}]
set band_half [expr {$band_gap / 2 + $band_stripes * $band_step}]

# The lanes' grid halo is left, bottom, right, top. At the south it is
# narrower, so that the strip's M5 straps run on over its last rails, 1.07 um
# below the lanes: with the full halo they stopped short of the VIA45
# enclosure there and the last VSS rail kept 5 of its 173 via stacks to M5
# (8.48% VSS drop, run top-10).
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rrx_lane \
  -halo [list $macro_halo $strap_halo_south $macro_halo $macro_halo]
add_pdn_stripe -grid lanes -layer M6 -width $band_width -spacing $band_spacing -pitch $band_step \
  -offset [expr {$strap_middle - $lane_bottom - $band_gap / 2 - $band_width / 2 - ($band_stripes - 1) * $band_step}] \
  -number_of_straps $band_stripes -nets VSS
add_pdn_stripe -grid lanes -layer M6 -width $band_width -spacing $band_spacing -pitch $band_step \
  -offset [expr {$strap_middle - $lane_bottom + $band_gap / 2 + $band_width / 2}] \
  -number_of_straps $band_stripes -nets VDD
add_pdn_connect -grid lanes -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 6

# PORT BUFFER ROWS
# The rows above the lanes take a narrow M8 pair of their own over them,
# which their M5 straps reach and the M9 mesh crosses. The mesh's own
# M8 straps must end at least 1 um below these rows (the kit's spacing to a
# strap 1.6 um wide), or pdngen finds the rows' M5 straps with no strap of
# their net above (PDN-0178).
set north_pair_width 0.16
set north_pair_spacing 0.12
set north_pair_offset [expr {$core_height - $north_rows * $row_height / 2 - $north_pair_width - $north_pair_spacing / 2}]
add_pdn_stripe -grid top -layer M8 -width $north_pair_width -spacing $north_pair_spacing \
  -pitch $core_height -offset $north_pair_offset -number_of_straps 1 -starts_with POWER

pdngen

# M7 stripes of minimum width, one V6 column each as the deck wants, join
# the band's M6 stripes to the M8 pair. A lane grid's stripes span the whole
# lane, and M7 over the rest of it carries the strip's drops and the north
# pins, so a second pass lays them under M7 blockages that leave only the
# band open, and the blockages go once it is built.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set m7 [[ord::get_db_tech] findLayer M7]
set band_low [expr {round(($strap_middle - $band_half) * $dbu)}]
set band_high [expr {round(($strap_middle + $band_half) * $dbu)}]
set margin [expr {round(2 * $macro_halo * $dbu)}]
set blockages {}
foreach inst $lanes {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  lappend blockages [odb::dbObstruction_create $block $m7 $x0 [expr {[$box yMin] - $margin}] $x1 $band_low]
  lappend blockages [odb::dbObstruction_create $block $m7 $x0 $band_high $x1 [expr {[$box yMax] + $margin}]]
}
define_pdn_grid -name band -voltage_domains CORE -macro -cells rrx_lane \
  -halo [list $macro_halo $strap_halo_south $macro_halo $macro_halo]
add_pdn_stripe -grid band -layer M7 -width 0.032 -spacing 0.1 -pitch 0.5 -offset 0.1
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid band -layers {M7 M8} -cut_pitch {0.078 0.078}
pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# PINS
# Clocks at the southwest corner. The control port, its reset and the
# control domain's chain sit under the control block; the core reset,
# issue_ready and issue_valid above the core synchronizer; issue and the
# core chains in the middle; and each lane's scan chains under that lane, at
# its end away from the issue pins.
proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set_io_pin_constraint -pin_names {core_clk ctrl_clk} -region [format "bottom:%.3f-%.3f" 1.0 4.0]
set control_pins [concat ctrl_rst_n [lmap port [get_ports ctl_*] {get_full_name $port}] {scan_in[2]} {scan_out[2]}]
set_io_pin_constraint -pin_names $control_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$control_west + 4.0}] [expr {$control_west + $control_width - 4.0}]]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names {core_rst_n issue_ready issue_valid} -region [format "bottom:%.3f-%.3f" $reset_west $issue_west]
set issue_pins [concat [bits issue_bundle 0 332] scan_en [bits scan_in 0 2] [bits scan_out 0 2]]
set_io_pin_constraint -pin_names $issue_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - $issue_width / 2}] [expr {$middle + $issue_width / 2}]]
foreach inst $lanes lane [lsearch -all $lanes *] {
  set box [$inst getBBox]
  set first [expr {3 + 5 * $lane}]
  if {2 * $lane < $lane_count} {
    set low [expr {[$box xMin] / double($dbu) + 2}]
  } else {
    set low [expr {[$box xMax] / double($dbu) - 10}]
  }
  set_io_pin_constraint -pin_names [concat [bits scan_in $first 5] [bits scan_out $first 5]] \
    -region [format "bottom:%.3f-%.3f" $low [expr {$low + 8}]]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Each operand and result pin stands straight above the lane pin that it
# connects to, found through the net, on the nearest M7 track: M5 carries
# the strip's supply straps, and M7 is free above the lanes.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [$m7 getPitch]
set m7_offset [lindex $m7_tracks 0]
set pin_depth 0.2
set north 0
foreach term [$block getBTerms] {
  if {![string match {opnd_*} [$term getName]] && ![string match {rslt_*} [$term getName]]} continue
  set x ""
  foreach lane_term [[$term getNet] getITerms] {
    if {[[$lane_term getInst] getMaster] eq $lane_master} {
      set pin [$lane_term getBBox]
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set x [expr {($m7_offset + round(($centre - $m7_offset) / double($m7_pitch)) * $m7_pitch) / double($dbu)}]
    }
  }
  if {$x eq ""} {
    utl::error FLW 42 "[$term getName] reaches no lane"
  }
  place_pin -pin_name [$term getName] -layer M7 -pin_size [list 0.032 $pin_depth] \
    -location [list $x [expr {$die_height - $pin_depth / 2}]]
  incr north
}
utl::info FLW 43 "$north operand and result pins above their lanes"

# NORTH PORT BUFFERS
# Every operand and result port meets its lane pin through a buffer of its
# own (the hold cell for a result port, setup.tcl says why), fixed in the
# rows above the lanes straight over that pin. The pins
# stand 0.192 um apart and a buffer is wider, so neighbours alternate
# between the rows, and a buffer that meets a tap moves along by sites.
# Buffers and both nets are kept from repair and from buffer_ports.
set lanes_top 0
foreach box $lane_boxes {
  set lanes_top [expr {max($lanes_top, [$box yMax])}]
}
set north_row_list {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $lanes_top} {
    lappend north_row_list [list [[$row getBBox] yMin] [[$row getBBox] xMin] $row]
  }
}
set north_row_list [lmap entry [lsort -integer -index 0 $north_row_list] {lindex $entry 2}]
if {[llength $north_row_list] != $north_rows} {
  utl::error FLW 45 "[llength $north_row_list] rows above the lanes, designed $north_rows"
}

set output_master [[ord::get_db] findMaster $north_buffer]
set input_master [[ord::get_db] findMaster $north_input_buffer]
set site_dbu [[[lindex $north_row_list 0] getSite] getWidth]
set occupied {}
foreach row $north_row_list {
  set used [dict create]
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] != [$box yMin] || [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
    for {set x [$cell xMin]} {$x < [$cell xMax]} {incr x $site_dbu} {
      dict set used [expr {($x - [$box xMin]) / $site_dbu}] 1
    }
  }
  lappend occupied $used
}

set ports {}
foreach term [$block getBTerms] {
  if {![regexp {^(opnd|rslt)_} [$term getName]]} continue
  foreach lane_term [[$term getNet] getITerms] {
    if {[[$lane_term getInst] getMaster] eq $lane_master} {
      set pin [$lane_term getBBox]
      lappend ports [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $term $lane_term]
    }
  }
}

set placed 0
set shifted 0
set kept {}
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry centre term lane_term
  if {[$term getIoType] eq "INPUT"} {
    set buffer_master $input_master
  } else {
    set buffer_master $output_master
  }
  set buffer_sites [expr {[$buffer_master getWidth] / $site_dbu}]
  set first [expr {$placed % $north_rows}]
  set spot ""
  foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    for {set k 0} {$k < $north_rows && $spot eq ""} {incr k} {
      set index [expr {($first + $k) % $north_rows}]
      set box [[lindex $north_row_list $index] getBBox]
      set site [expr {round(($centre - [$buffer_master getWidth] / 2.0 - [$box xMin]) / double($site_dbu)) + $offset}]
      set free [expr {$site >= 0 && [$box xMin] + ($site + $buffer_sites) * $site_dbu <= [$box xMax]}]
      for {set s $site} {$free && $s < $site + $buffer_sites} {incr s} {
        if {[dict exists [lindex $occupied $index] $s]} { set free 0 }
      }
      if {$free} { set spot [list $index $site] }
    }
    if {$spot ne ""} break
  }
  if {$spot eq ""} {
    utl::error FLW 46 "no room above the lane pin of [$term getName]"
  }
  lassign $spot index site
  if {$offset != 0} { incr shifted }
  set row [lindex $north_row_list $index]
  set used [lindex $occupied $index]
  for {set s $site} {$s < $site + $buffer_sites} {incr s} {
    dict set used $s 1
  }
  lset occupied $index $used

  set name north_port_buffer$placed
  set port_net [$term getNet]
  set lane_net [odb::dbNet_create $block ${name}_net]
  $lane_term disconnect
  $lane_term connect $lane_net
  set buffer [odb::dbInst_create $block $buffer_master $name]
  if {[$term getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $lane_net
  } else {
    [$buffer findITerm A] connect $lane_net
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {[[$row getBBox] xMin] + $site * $site_dbu}] [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  lappend kept $buffer $port_net $lane_net
  incr placed
}
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
utl::info FLW 47 "$placed operand and result ports buffered in $north_rows rows above the lanes, $shifted moved off their pins by a site or more"

# SCAN PORT BUFFERS
# Each lane chain's input and output run straight between a port under the
# lane and the lane's pin, where the strip has rows. A buffer there takes
# the net off the nets between ports and blocks that repair keeps off, so
# hold repair can pad an input (-54 ps at lane 2's chain input after the
# clock tree, trial t4), and every scan port gets a buffer of its own. The
# scan enable, wired to every lane and the top's scan flops, takes one too:
# kept off repair, it left the lanes' reset registers with -29.6 ps of hold
# at their scan enables (run top-19).
set buffered 0
foreach term [$block getBTerms] {
  if {![regexp {^scan_(in|out|en)} [$term getName]]} continue
  set net [$term getNet]
  set to_lane 0
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} { set to_lane 1 }
  }
  if {!$to_lane} continue
  set name scan_buffer$buffered
  lassign [$term getFirstPinLocation] found pin_x pin_y
  set x [expr {$core_margin + [snap [expr {$pin_x / double($dbu) - $core_margin}] $site_width]}]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_net \
    -location [list $x $core_margin]
  incr buffered
}
global_connect
utl::info FLW 44 "$buffered lane chain inputs and outputs buffered"
