# ==========================================================================
# floorplan.tcl : wds_pc_10g floorplan, that of wds_pc with this grade's settings
# ==========================================================================

source flow/wds_pc/floorplan.tcl
