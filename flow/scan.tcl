source flow/common.tcl

read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lef $block_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design

# SCAN FLOP SWAP
# Every flop becomes its mux-D twin with the shift enable on scan_en. The
# chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt]} continue
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {$excluded} continue
  set scan_master [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$vt]

  # The scan twin has more pins, so the instance is rebuilt under its own
  # name with the same nets.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 2 "swapped $swapped flops to scan flops"

write_stage 2_scan
