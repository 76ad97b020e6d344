# ==========================================================================
# pins.tcl : wds_pc_10g pins, that of wds_pc with this grade's settings
# ==========================================================================

source flow/wds_pc/pins.tcl
