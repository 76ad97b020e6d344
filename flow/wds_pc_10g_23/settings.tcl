# ==========================================================================
# settings.tcl : wds_pc_10g_23 layout settings by stage
# ==========================================================================

# The 10 Gb/s partition of release 2.3: release 2.2's settings, with the
# changes below. Its constraints load the TSV outputs as the top does.
source flow/wds_pc_10g_22/settings.tcl

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# The hold pads behind the host inputs and the repair on global routes
# leave 878 SLVT cells, each with at least 22 ps of setup slack at SS.
# After that repair, each goes back to LVT while setup keeps its margin.
set slvt_recovery 1
