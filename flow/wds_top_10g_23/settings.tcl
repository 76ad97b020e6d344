# ==========================================================================
# settings.tcl : wds_top_10g_23 layout settings by stage
# ==========================================================================

# The 10 Gb/s top of release 2.3: release 2.2's settings, with the changes
# below.
source flow/wds_top_10g_22/settings.tcl

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# Each SRAM's clock gate goes this far beyond its leaf buffer, in um.
set sram_gate_gap 1.5

# The SRAM taps are built to 75 ps at SS, inside the schedule's 80 +/- 15,
# so that the offset at FF keeps room under its 55 ps bound and the gates'
# enables gain 5 ps.
set sram_aim_ss 75.0

# With the gate in front, the leaf sizes move the offset in steps of up to
# 16 ps, so the leaves take the finer sizes of the kit as well.
set sram_leaf_sizes {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                     BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}

# --------------------------------------------------------------------------
# Partition outputs
# --------------------------------------------------------------------------
# The TSV nets ran to 23.6 fF from the partition pins to the port buffers
# in the north row, against the 10 fF of the partition's constraints. The
# port buffer of each such output moves to its partition pin and drives
# the wire over the SRAM block itself, which adds no cell to the path.
set block_output_moves {
  u_pc*/tsv_* 10
}
