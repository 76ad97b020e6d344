# ==========================================================================
# schedule.tcl : wds_top_10g schedule, that of wds_top with this grade's settings
# ==========================================================================

source flow/wds_top/schedule.tcl
