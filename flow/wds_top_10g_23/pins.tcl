# ==========================================================================
# pins.tcl : wds_top_10g_23 pins, that of wds_top_10g_22 with this layout's settings
# ==========================================================================

source flow/wds_top_10g_22/pins.tcl
