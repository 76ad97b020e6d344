# ==========================================================================
# floorplan.tcl : wds_pc_10g_22 floorplan, that of wds_pc_10g with this layout's settings
# ==========================================================================

source flow/wds_pc_10g/floorplan.tcl
