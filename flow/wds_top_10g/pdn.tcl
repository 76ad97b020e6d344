# ==========================================================================
# pdn.tcl : wds_top_10g pdn, that of wds_top with this grade's settings
# ==========================================================================

source flow/wds_top/pdn.tcl
