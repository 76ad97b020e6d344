# ==========================================================================
# pins.tcl : wds_top_10g pins, that of wds_top with this grade's settings
# ==========================================================================

source flow/wds_top/pins.tcl
