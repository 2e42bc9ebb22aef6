set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# OUTLINE
# Two facing pairs of banks with a pin channel each set the width, rounded
# up to whole sites so that the outer banks sit flush with the row ends.
set core_width [expr {ceil((4 * $sram_width + 2 * $channel_width) / $site_width) * $site_width}]
set channel_width [expr {($core_width - 4 * $sram_width) / 2}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM ROW
# Banks 0 to 3 stand west to east. Both flips put the address and control
# pins at the south end; the flipped pins sit half an M4 pitch off the
# unflipped ones, so the row's y is an odd multiple of 24 nm.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [list [$inst getName] $inst] }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
if {[llength $srams] != 4} {
  utl::error FLW 10 "expected 4 instances of $sram_master, found [llength $srams]"
}
set sram_y [expr {(ceil(($core_margin + $strip_height - 0.024) / 0.048)) * 0.048 + 0.024}]
set sram_x [list $core_margin \
  [expr {$core_margin + $sram_width + $channel_width}] \
  [expr {$core_margin + 2 * $sram_width + $channel_width}] \
  [expr {$core_margin + 3 * $sram_width + 2 * $channel_width}]]
foreach inst $srams x $sram_x orientation {R180 MX R180 MX} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($sram_y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# CHANNEL KEEP-OUTS
# The channels carry the bank data nets; soft blockages keep global
# placement out of them and their mouths while repair may still use them.
set sram_top [expr {$sram_y + $sram_height}]
foreach pair {0 2} {
  set left [expr {$core_margin + ($pair + 1) * $sram_width + $pair / 2 * $channel_width}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($left + $macro_halo) * $dbu)}] \
    [expr {round(($sram_y - $macro_halo) * $dbu)}] \
    [expr {round(($left + $channel_width - $macro_halo) * $dbu)}] \
    [expr {round(($sram_top + $mouth_depth) * $dbu)}]]
  $blockage setSoft
}

# SOUTH STRIP
# The lane input register and the window phase register are fenced into
# the strip under the banks, next to the clock pin and the address pins.
# The clock gates are left to placement and the clock tree stage, which
# puts each at the middle of its registers. Port buffers and address logic
# that placement leaves in the strip join the fence there.
set strip [odb::dbRegion_create $block strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip \
  [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($core_margin + $core_width) * $dbu)}] [expr {round(($core_margin + $strip_height) * $dbu)}]
set strip_group [odb::dbGroup_create $strip strip]
set strip_cells [get_cells $strip_registers]
foreach cell $strip_cells {
  $strip_group addInst [sta::sta_to_db_inst $cell]
}
utl::info FLW 11 "[llength $strip_cells] cells fenced into the south strip"

# TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# Rails on M1 and M2 and straps on M5, which are the lane's supply pins and
# cross the banks' M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
# The pattern's last pair stands 4.7 um from the core's east edge, where the
# north port buffer rows end, and the buffers in that corner saw the lane's
# worst drop (VSS 0.64%, twice the west edge's; run lane-18). One more pair
# stands half a pitch beyond the last.
set last_strap [expr {$strap_offset + floor(($core_width - $strap_offset - 0.312) / $strap_pitch) * $strap_pitch}]
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$last_strap + $strap_pitch / 2}] -number_of_straps 1
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# PINS
# South edge, west to east: literals 0 and 1, banks 0 and 1 under their
# channel, selects of operands 0 to 5, clock and controls in the middle,
# selects of operands 6 to 11, banks 2 and 3, literals 2 and 3.
# North edge: slot by slot, the three operands of the slot and its result.
proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set south {}
dict set south literal_low [bits bcast_lit 0 64]
foreach pair {{0 1} {2 3}} {
  set names {}
  foreach bank $pair {
    lappend names {*}[bits bcast_rd_en [expr {3 * $bank}] 3] \
      {*}[bits bcast_rd_addr [expr {24 * $bank}] 24] \
      {*}[bits bcast_we $bank 1] {*}[bits bcast_waddr [expr {8 * $bank}] 8]
  }
  dict set south banks$pair $names
}
dict set south select_low [concat [bits bcast_sel 0 30] [bits bcast_neg 0 6] [bits bcast_abs 0 6]]
dict set south control {core_clk core_rst_n bcast_load bcast_valid bcast_rbuf bcast_wbuf stat_error scan_en}
dict lappend south control {*}[bits scan_in 0 5] {*}[bits scan_out 0 5]
dict set south select_high [concat [bits bcast_sel 30 30] [bits bcast_neg 6 6] [bits bcast_abs 6 6]]
dict set south literal_high [bits bcast_lit 64 64]

set channel_west [expr {$core_margin + $sram_width}]
set channel_east [expr {$core_margin + 3 * $sram_width + $channel_width}]
set middle [expr {$die_width / 2}]
set edges [list 1.0 $channel_west [expr {$channel_west + $channel_width}] [expr {$middle - 8}] \
  [expr {$middle + 8}] $channel_east [expr {$channel_east + $channel_width}] [expr {$die_width - 1.0}]]
set segment 0
foreach group {literal_low {banks0 1} select_low control select_high {banks2 3} literal_high} {
  set_io_pin_constraint -pin_names [dict get $south $group] -region \
    [format "bottom:%.3f-%.3f" [lindex $edges $segment] [lindex $edges [expr {$segment + 1}]]]
  incr segment
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Each slot takes a quarter of the north edge, with its pins in bit order and
# spread evenly over the M5 tracks that the supply straps leave free.
set m5 [[ord::get_db_tech] findLayer M5]
set keepout [expr {[$m5 getWidth] / 2 + [$m5 getSpacing] + [$m5 getPitch] / 2}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps [$box xMin] [$box xMax]
      }
    }
  }
}
set free {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  set clear 1
  foreach {low high} $straps {
    if {$x > $low - $keepout && $x < $high + $keepout} { set clear 0; break }
  }
  if {$clear} { lappend free $x }
}

set quarter [expr {$core_width / 4}]
set pin_depth 0.2
for {set slot 0} {$slot < 4} {incr slot} {
  set names [concat [bits opnd_data [expr {96 * $slot}] 96] [bits rslt_data [expr {32 * $slot}] 32]]
  if {$slot == 1} {
    lappend names opnd_valid {*}[bits opnd_wi 0 2] rslt_valid
  }
  set low [expr {round(($core_margin + $slot * $quarter) * $dbu)}]
  set high [expr {round(($core_margin + ($slot + 1) * $quarter) * $dbu)}]
  set tracks [lmap x $free {expr {$x >= $low && $x < $high ? $x : [continue]}}]
  set count [llength $names]
  foreach name $names index [lsearch -all $names *] {
    set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_depth] \
      -location [list [expr {$x / double($dbu)}] [expr {$die_height - $pin_depth / 2}]]
  }
}
