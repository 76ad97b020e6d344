# ==========================================================================
# kit.tcl : ASAP7 libraries, cell views and barred cells
# ==========================================================================

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# cell views
set kit_tech_lef  $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_cell_gds  [list \
  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set kit_layer_map $kit_dir/KLayout/asap7.lyt
set kit_rc_file   $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules

# SRAM macro, one view for every corner
set sram_cell fakeram7_64x256
set sram_lef  $kit_lef_dir/fakeram7_64x256.lef
set sram_lib  $kit_lib_dir/fakeram7_64x256.lib

# Liberty of the three thresholds at one corner (SS or FF)
proc kit_liberty {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $::kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# Barred everywhere. DFFHQx4 has no scan twin, so flops must map to DFFHQN,
# and the fractional sizes crowd the pins.
set kit_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# scan twins of the plain flops
set kit_scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# well taps
set kit_tap_cell TAPCELL_ASAP7_75t_R

# Fill of every threshold, since each needs its own implant beside it
set kit_fill_cells {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend kit_fill_cells ${name}_ASAP7_75t_$vt
  }
}
