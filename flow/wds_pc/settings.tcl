# ==========================================================================
# settings.tcl : wds_pc layout settings by stage
# ==========================================================================

# blocks inside this level
set macro_lefs    {}
set macro_libs_ss {}
set macro_libs_ff {}
set macro_libs_tt {}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# The first synthesis at FIFO_DEPTH 8 gave 1,625.5 um2 of cells, so the
# core is about 3,010 um2. Its width fits the 90 um slot with a channel of
# at most 12 um, and its height is whole rows (79.92 x 37.8 um, 53.8 %).
set core_rows    140
set core_sites   1480
set core_margin  1.08

set signal_layers M2-M6
set clock_layers  M4-M6
set tap_distance  25
set tap_halo      {0 0}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Write and read buses face the centre channel of the SRAM block above.
set bus_span      26.0
set pin_hor_layer M4
set pin_ver_layers {M3 M5}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# chains per clock, as {clock {scan port indexes}}
set scan_chains {
  ck_wr   {0 1}
  ck_core {2 3 4}
}
set scan_max_length 1100
set block_chains    {}

# first stages of synchronizers, which no chain may end on
set sync_first_stage {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$|$)}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density 0.65

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# Clock cells are LVT, as the flops' drive asks, and the trees are routed
# on M4 to M6 with the M5 estimate of common.tcl.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 30

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Hold inside the block reads 4 to 6 ps worse in flat timing of the top
# than here, so the block keeps 6 ps in hand. At 10 ps the scan shift
# paths alone took 1,200 more hold buffers.
set setup_margin 10
set hold_margin  6
set repair_held_clocks {}

# every clock of the partition reaches its own registers
set block_port_budgets {}

# port buffers, and the delay cell that pads host inputs with eight loads
set input_buffer  BUFx2_ASAP7_75t_R
set output_buffer BUFx4_ASAP7_75t_R
set hold_pad_ports {hw_data* hw_par* hw_sid* hw_vld}
set hold_pad_cell  BUFx2_ASAP7_75t_R

# --------------------------------------------------------------------------
# Routing and finish
# --------------------------------------------------------------------------
set route_layers {M2 M6}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# path groups reported beside the worst paths, as {title selection}
set path_reports {
  read_capture {-from [get_ports {mr_data* mr_poison}]}
  host_ready   {-to [get_ports hw_rdy]}
}
