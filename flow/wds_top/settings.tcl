# ==========================================================================
# settings.tcl : wds_top layout settings by stage
# ==========================================================================

# blocks inside this level
set partition_views $::env(BUILD_DIR)/../wds_pc/views
set macro_lefs    [list $sram_lef $partition_views/wds_pc.lef]
set macro_libs_ss [list $sram_lib $partition_views/wds_pc_ss.lib]
set macro_libs_ff [list $sram_lib $partition_views/wds_pc_ff.lib]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
set die_width    380.16
set die_height   180.36
set core_margin  1.08

# west strip, then four slots west to east
set west_strip   14.0
set slot_width   [expr {($die_width - $west_strip) / 4.0}]

# SRAM block of a slot: two columns of two, pin edges facing the channel
set sram_channel 18.0
set sram_gap_y   2.7
set port_row     4.0

# gap between a partition and the SRAM block above it
set partition_gap 6.0

# Blocks sit on a 0.576 um grid, which every routing track from M2 to M7
# shares, so that their pins land on the top's tracks.
set block_grid   0.576
set block_halo   {2.0 2.0}

set signal_layers M2-M7
set clock_layers  M4-M7
set tap_distance  25
set tap_halo      $block_halo

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# chains per clock, as {clock {scan port indexes}}; the partitions own
# chains 0 to 19
set scan_chains {
  ck_core {20 21}
  ck_ring {22}
}
set scan_max_length 1100
set block_chains {
  u_pc0 0
  u_pc1 5
  u_pc2 10
  u_pc3 15
}

# first stages of synchronizers, which no chain may end on
set sync_first_stage {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$|$)}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density 0.60

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# path groups reported beside the worst paths, as {title selection}
set path_reports {
  sram_read  {-through [get_pins u_buf*.u_sram*.u_ram/rd_out*] -to [get_pins u_pc*/mr_data*]}
  sram_write {-from [get_pins u_pc*/mw_*] -to [get_pins u_buf*.u_sram*.u_ram/*_in*]}
  host_ready {-from [get_pins u_pc*/hw_rdy]}
}
