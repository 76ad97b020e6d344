# ==========================================================================
# eco4_hold_pad.tcl : scan ECO settings with a 15 ps hold margin
# ==========================================================================

# The link from cleared to g_entry[3].word[209] has about 10 ps of hold on
# the placement estimate, so this margin must give it a hold buffer.
source flow/wds_pc/eco4.tcl
set hold_margin 15
