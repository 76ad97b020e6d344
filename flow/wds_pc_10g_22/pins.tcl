# ==========================================================================
# pins.tcl : wds_pc_10g_22 pins, that of wds_pc_10g with this layout's settings
# ==========================================================================

source flow/wds_pc_10g/pins.tcl
