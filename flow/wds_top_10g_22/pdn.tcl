# ==========================================================================
# pdn.tcl : wds_top_10g_22 pdn, that of wds_top_10g with this layout's settings
# ==========================================================================

source flow/wds_top_10g/pdn.tcl
