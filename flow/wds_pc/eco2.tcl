# ==========================================================================
# eco2.tcl : wds_pc registers changed by the release 1.2 ECO
# ==========================================================================

# the host FIFO's clear acknowledge, which now takes the core reset
set eco_registers {
  u_host_fifo.ack$_DFF_P_
}

# The start is release 1.1's routed partition, whose ECO cells are named
# eco_N, so this ECO's cells and nets are named eco2_N.
set eco_start_cells {eco_*}
set eco_prefix      eco2

# least slack that the ECO may leave, in ps
set eco_min_slack 0.0
