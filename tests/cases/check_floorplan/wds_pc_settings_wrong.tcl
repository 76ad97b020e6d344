# ==========================================================================
# wds_pc_settings_wrong.tcl : partition settings with two targets missed
# ==========================================================================

set macro_lefs    {}

# one layer above the partition's top
set signal_layers M2-M7
set clock_layers  M4-M6

# chains longer than the shift time allows
set scan_chains {
  ck_wr   {0 1}
  ck_core {2 3 4}
}
set scan_max_length 1200
