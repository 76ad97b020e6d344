# ==========================================================================
# floorplan.tcl : wds_pc_10g_23 floorplan, that of wds_pc_10g_22 with this layout's settings
# ==========================================================================

source flow/wds_pc_10g_22/floorplan.tcl
