# ==========================================================================
# slack_floor.tcl : ECO settings asking more slack than the layout has
# ==========================================================================

set eco_registers {
  u_host_fifo.ack$_DFF_P_
  u_host_fifo.wr_run$_DFF_P_
}
set eco_min_slack 25.0
