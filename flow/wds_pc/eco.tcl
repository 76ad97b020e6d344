# ==========================================================================
# eco.tcl : wds_pc registers changed by the release 1.1 ECO
# ==========================================================================

# the host FIFO's clear acknowledge, request and write-side run flag
set eco_registers {
  u_host_fifo.ack$_DFF_P_
  u_host_fifo.wr_req$_DFFE_PP_
  u_host_fifo.wr_run$_DFF_P_
}

# least slack that the ECO may leave, in ps
set eco_min_slack 0.0
