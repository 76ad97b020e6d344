# ==========================================================================
# eco3.tcl : wds_pc changes of the release 1.3 ECO
# ==========================================================================

# The start is release 1.2's routed partition, known by the cells of its
# ECO, and this ECO's cells and nets are named eco3_N. Release 1.1's cells
# are not required, because this ECO removes those of them that fed the
# old request and run flag.
set eco_start_cells {eco2_*}
set eco_prefix      eco3

# run flag synchronizer beside the request synchronizer on the core side,
# and the write side's cleared flag beside ack_seen
set eco_new_registers {
  u_host_fifo.u_run_sync.meta$_DFF_P_  u_host_fifo.u_req_sync.meta$_DFF_P_
  u_host_fifo.u_run_sync.q$_DFF_P_     u_host_fifo.u_req_sync.q$_DFF_P_
  u_host_fifo.cleared$_DFFE_PP_        u_host_fifo.ack_seen$_DFF_P_
}

# the acknowledge, the request, the run flag and the three new flops
set eco_registers {
  u_host_fifo.ack$_DFF_P_
  u_host_fifo.wr_req$_DFFE_PP_
  u_host_fifo.wr_run$_DFF_P_
  u_host_fifo.cleared$_DFFE_PP_
  u_host_fifo.u_run_sync.meta$_DFF_P_
  u_host_fifo.u_run_sync.q$_DFF_P_
}

# head_vld, read at the kept gate of the head's stream ID
set eco_nets {
  u_host_fifo.g_sid_keep[0].u_keep.u_and/B
}

# The core reset inverters of release 1.2 and the read pointer's inverters
# serve the new logic as they stand, so they are reused and not copied.
set eco_reuse_gates 1

# least slack that the ECO may leave, in ps
set eco_min_slack 0.0
