# ==========================================================================
# floorplan.tcl : wds_top_10g floorplan, that of wds_top with this grade's settings
# ==========================================================================

source flow/wds_top/floorplan.tcl
