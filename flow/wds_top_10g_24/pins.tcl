# ==========================================================================
# pins.tcl : wds_top_10g_24 pins, that of wds_top_10g_23 with this layout's settings
# ==========================================================================

source flow/wds_top_10g_23/pins.tcl
