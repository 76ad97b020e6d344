# ==========================================================================
# settings.tcl : wds_top_10g_22 layout settings by stage
# ==========================================================================

# The 10 Gb/s top of release 2.2: the grade's settings, with the changes
# below.
source flow/wds_top_10g/settings.tcl

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# The host ports' budgets count from the partition's mean clock arrival,
# which is 194 ps at SS and 110 ps at FF. One set of constraints for both
# corners took the FF mean for every early budget, so hold at SS was read
# 84 ps short and padded at every host input. Each corner now has a mode
# of its own with its own mean.
set corner_budgets 1

set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# --------------------------------------------------------------------------
# Partition outputs
# --------------------------------------------------------------------------
# The partition's constraints load its outputs with 4 fF. The write data
# nets ran to about 50 fF from the pins to the SRAMs, which timing at this
# level allows but which breaks the partition's budget and leaves their
# switching out of both levels' power. Each such output gets a buffer at
# its pin. The TSV groups and hw_rdy stay as they were: a buffer there took
# the TSV paths to SLVT by the hundred, and hw_rdy sits at its budget.
set block_output_buffer BUFx4_ASAP7_75t_R
set block_output_loads {
  u_pc*/mw_*      4
  u_pc*/mr_*      4
  u_pc*/cmd_rdy   4
  u_pc*/sts_*     4
  u_pc*/scan_out* 4
}
