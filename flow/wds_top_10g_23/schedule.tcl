# ==========================================================================
# schedule.tcl : wds_top_10g_23 schedule, that of wds_top_10g_22 with this layout's settings
# ==========================================================================

source flow/wds_top_10g_22/schedule.tcl
