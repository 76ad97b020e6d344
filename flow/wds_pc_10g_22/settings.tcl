# ==========================================================================
# settings.tcl : wds_pc_10g_22 layout settings by stage
# ==========================================================================

# The 10 Gb/s partition of release 2.2: the grade's settings, with the
# changes below.
source flow/wds_pc_10g/settings.tcl

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# Once the cells are legal, the chains are stitched again along the clock
# gates, so that a FIFO entry's registers are linked among themselves and
# only a few links cross from one entry's gate to the next. Placement sees
# the chains by location, since chains along the gates pulled each entry's
# registers apart and lengthened the read mux.
set scan_gate_groups 1

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Hold is padded with delay cells, which give two to three times the delay
# of a BUFx2 for up to 1.4 times its area. The host inputs need about
# 20 ps at FF behind their port buffer, one HB2xp67.
set hold_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_pad_cell HB2xp67_ASAP7_75t_R


# The grade's 6 ps margin left the routed partition's hold at FF at
# 5.5 to 6.2 ps in sign-off, under the 6 ps that the block keeps for flat
# timing. Repair aims at 8 ps.
set hold_margin 8
