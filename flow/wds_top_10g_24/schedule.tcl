# ==========================================================================
# schedule.tcl : wds_top_10g_24 schedule, that of wds_top_10g_23 with this layout's settings
# ==========================================================================

source flow/wds_top_10g_23/schedule.tcl
