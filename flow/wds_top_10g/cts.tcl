# ==========================================================================
# cts.tcl : wds_top_10g cts, that of wds_top with this grade's settings
# ==========================================================================

source flow/wds_top/cts.tcl
