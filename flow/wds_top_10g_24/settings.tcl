# ==========================================================================
# settings.tcl : wds_top_10g_24 layout settings by stage
# ==========================================================================

# The 10 Gb/s top of release 2.4: release 2.3's settings, with the changes
# below.
source flow/wds_top_10g_23/settings.tcl

# --------------------------------------------------------------------------
# Spare gates
# --------------------------------------------------------------------------
# The write-data gates and their enable trees add about 4,400 cells, and
# the spares grow with them to about 1% of the top's own cells.
set spare_groups 21

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# The repair after the tree sizes the whole top at once and leaves the
# TSV port buffers at the partition pins in SLVT with 80 ps or more of
# setup slack. After the repair on global routes each SLVT cell goes
# back to LVT while setup keeps its margin, as in the partition.
set slvt_recovery 1
