source flow/common.tcl
read_stage 4_global
set block [ord::get_db_block]

# SCAN STITCHING
# Flops of each clock domain are ordered along a serpentine of horizontal
# bands and cut into that domain's chains, of equal length, so that chains
# stay local, shift wiring short and no chain mixes clocks.
proc clock_source {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [$term getName] }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set term [$driver findITerm $input]
    if {$term eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  dict lappend domains $clock [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

dict for {clock chains} $scan_domains {
  if {![dict exists $domains $clock]} {
    utl::error FLW 33 "no scan flops on $clock"
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]]
  set flops [lmap entry $flops {lindex $entry 2}]
  set length [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # The RTL ties the scan outputs off; the tie cell goes with its net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    foreach term [$tied getITerms] {
      if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$term getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    $port connect $net
    utl::info FLW 30 "scan chain $chain on $clock: [llength $members] flops"
  }
}
dict for {clock flops} $domains {
  if {![dict exists $scan_domains $clock]} {
    utl::error FLW 34 "[llength $flops] scan flops on $clock, which has no chain"
  }
}

# PORT BUFFERS
# Ports wired straight to a hardened block keep no buffer of their own: the
# block's port buffer drives or receives them, and no rows lie at its edge.
set through {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} continue
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend through [get_nets [$net getName]]
      break
    }
  }
}
if {[llength $through]} {
  set_dont_touch $through
}
buffer_ports -buffer_cell $port_buffer
if {[llength $through]} {
  unset_dont_touch $through
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# DETAILED PLACEMENT
adopt_fence_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
check_constraints
check_macros
check_supplies
report_stage 5_place
write_stage 5_place
