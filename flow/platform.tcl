set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
# Corner name, then the kit's file tag; every Vt flavour is loaded so that
# repair can swap flavours, and synthesis restricts itself by dont_use.
set corners {slow SS fast FF typical TT}
set vt_flavours {L R SL}

proc corner_libs {tag} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $files
}

# The SRAM has a typical view only; it stands in every corner.
set sram_master fakeram_256x128
set sram_lib $lib_dir/$sram_master.lib
set sram_lef $platform_dir/lef/$sram_master.lef

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL SELECTION
# DFFHQx4 has no scan twin, scan flops are swapped in after synthesis, and
# clock gates come only from the RTL wrapper.
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*
}

# The kit update bans SLVT below x1 drive and every AOI or OAI gate with
# four or more inputs, so they are kept out of the netlist from the start.
lappend dont_use_cells *xp*_ASAP7_75t_SL
foreach gate {AOI22 AOI211 AOI3 OAI22 OAI211 OAI3} {
  lappend dont_use_cells ${gate}*
}

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_L
set hold_cell HB1xp67_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# PHYSICAL CELLS
set filler_cells {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set physical_cells {FILLER* TAPCELL* DECAP*}
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
