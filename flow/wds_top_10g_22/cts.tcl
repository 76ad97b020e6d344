# ==========================================================================
# cts.tcl : wds_top_10g_22 cts, that of wds_top_10g with this layout's settings
# ==========================================================================

source flow/wds_top_10g/cts.tcl
