# KIT UPDATE VIEWS
# The ECO build reads the updated views that make kit-update writes, under
# the kit's own file names: Liberty without the banned cells, cell LEFs
# without their macros, and the layer RC script and extraction rules with
# M2 to M7 capacitance raised 12%. The SRAM's views and the cell GDS are not
# part of the update, so they stay where the kit has them.
set kit_update build/kit_update
set platform_dir $kit_update
set lib_dir $kit_update/lib/NLDM
set tech_lef $kit_update/lef/[file tail $tech_lef]
set cell_lefs [lmap lef $cell_lefs { string cat $kit_update/lef/ [file tail $lef] }]
set banned_cells_file $kit_update/banned_cells.txt

# FILLERS
# The update bans the SLVT xp5 filler, so a banned filler gives way to the
# kit's x1 filler of the same Vt where that one is allowed. The placer
# fills beside each Vt's cells with that Vt's fillers, and with no SLVT
# filler in the list it stopped on DPL-0050 (No fillers found for SLVTN,
# run kit-e9's finish).
set banned_file [open $banned_cells_file]
set banned_names [lmap line [split [string trim [read $banned_file]] \n] { lindex $line 0 }]
close $banned_file
set filler_cells [lmap cell $filler_cells {
  if {$cell ni $banned_names} {
    set cell
  } elseif {[set wider [regsub {^FILLERxp5_} $cell FILLER_]] ni $banned_names && $wider ne $cell} {
    set wider
  } else {
    continue
  }
}]
if {$filler_cells eq ""} {
  error "no filler cell left after the kit update"
}

# HARDENED BLOCKS
# A level above the lane reads the lane's ECO build.
set block_lefs [lmap view $block_lefs { regsub {^build/} $view build/eco/ }]
set block_gds [lmap view $block_gds { regsub {^build/} $view build/eco/ }]
set block_libs [dict map {corner view} $block_libs { regsub {^build/} $view build/eco/ }]
