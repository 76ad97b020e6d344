# ==========================================================================
# eco4_hold_unreachable.tcl : scan ECO settings with an unreachable margin
# ==========================================================================

# No four hold buffers give a link 200 ps of hold, so the stage must stop.
source flow/wds_pc/eco4.tcl
set hold_margin 200
