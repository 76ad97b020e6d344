# ==========================================================================
# unknown_register.tcl : ECO settings naming a register that is not there
# ==========================================================================

set eco_registers {
  u_host_fifo.ack$_DFF_P_
  u_host_fifo.wr_halt$_DFF_P_
}
set eco_min_slack 0.0
