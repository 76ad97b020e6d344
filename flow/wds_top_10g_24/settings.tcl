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
