# ==========================================================================
# settings.tcl : wds_top layout settings by stage
# ==========================================================================

# blocks inside this level
set partition_views $::env(BUILD_DIR)/../wds_pc/views
set macro_lefs    [list $sram_lef $partition_views/wds_pc.lef]
set macro_libs_ss [list $sram_lib $partition_views/wds_pc_ss.lib]
set macro_libs_ff [list $sram_lib $partition_views/wds_pc_ff.lib]
set macro_libs_tt [list $sram_lib $partition_views/wds_pc_tt.lib]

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
# Clock trees
# --------------------------------------------------------------------------
# ck_core runs west along the north port row from the northeast corner to
# the middle of the die, splits in two and again in two, and drops down
# each centre channel. The drop feeds the slot's SRAM taps and, at its
# foot, a node above the partition's pin, which drives that pin and the
# root of the slot's register tree.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 30

set trunk_buffer  BUFx12f_ASAP7_75t_L
set pin_buffer    BUFx4_ASAP7_75t_L

# balancing delay, about one cell's worth at SS
set delay_buffer  BUFx4_ASAP7_75t_L
set delay_step    24.0

# places of the trunk, drops, nodes and SRAM taps
set trunk_y       178.6
set node_y        76.6
set drop_y        128.0
set sram_root_y   151.4
set trunk_x       {372.0 290.0}

# Scheduled SRAM clock offset against the mean of its registers, by
# corner, and how far each may miss it
set sram_offset    {SS 80.0 FF 40.0}
set sram_tolerance 15.0

# The SRAM leaves step through these sizes to trim the offset at SS, and
# a trim within this much of the intent stands.
set sram_leaf_sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set sram_step       5.0

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
set setup_margin 10
set hold_margin  5

# The top has no register on a host clock: those stand in the partitions,
# behind each ck_wr pin. The repairs time the host and host-clock scan
# ports from the partition registers' mean arrival (retarget_block_ports
# in common.tcl), with the budgets of the top's constraints:
# {clock, reference pin, the partition's clock, {direction ports least most}}.
set block_clock_report $::env(BUILD_DIR)/../wds_pc/reports/12_finish.clocks.rpt
set block_port_budgets {}
foreach pc {0 1 2 3} {
  set first [expr {5 * $pc}]
  set second [expr {5 * $pc + 1}]
  lappend block_port_budgets ck_wr$pc u_pc$pc/ck_wr ck_wr [list \
    in  "hw${pc}_vld hw${pc}_sid* hw${pc}_data* hw${pc}_par*" 0 355 \
    out "hw${pc}_rdy" 0 355 \
    in  "scan_in\\\[$first\\\] scan_in\\\[$second\\\]" 0 490 \
    out "scan_out\\\[$first\\\] scan_out\\\[$second\\\]" 0 490]
}
set repair_held_clocks {}

set input_buffer   BUFx4_ASAP7_75t_R
set output_buffer  BUFx4_ASAP7_75t_R
set hold_pad_ports {}
set hold_pad_cell  BUFx2_ASAP7_75t_R

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set route_layers {M2 M7}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# path groups reported beside the worst paths, as {title selection}
set path_reports {
  sram_read  {-through [get_pins u_buf*.u_sram*.u_ram/rd_out*] -to [get_pins u_pc*/mr_data*]}
  sram_write {-from [get_pins u_pc*/mw_*] -to [get_pins u_buf*.u_sram*.u_ram/*_in*]}
  host_ready {-from [get_pins u_pc*/hw_rdy]}
}
