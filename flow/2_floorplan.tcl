# ==========================================================================
# 2_floorplan.tcl : die, rows, tracks, blocks and well taps
# ==========================================================================

source flow/common.tcl
check_constraints $build_dir/reports/2_floorplan.setup.rpt

source flow/$level/floorplan.tcl

source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# well taps
tapcell -distance $tap_distance \
  -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x [lindex $tap_halo 0] -halo_width_y [lindex $tap_halo 1]

report_design_area
save_stage 2_floorplan
