# ==========================================================================
# eco4.tcl : wds_pc changes of the release 1.4 scan ECO
# ==========================================================================

# The start is release 1.3's routed partition, known by the cells of its
# ECO. The RTL is release 1.3's, so no register's logic changes.
set eco_start_cells {eco3_*}
set eco_prefix      eco4
set eco_registers   {}

# release 1.3's plain flops, which become scan flops on chains of their clock
set eco_scan_flops {
  u_host_fifo.u_run_sync.meta$_DFF_P_
  u_host_fifo.u_run_sync.q$_DFF_P_
  u_host_fifo.cleared$_DFFE_PP_
}

# least slack that the ECO may leave, in ps
set eco_min_slack 0.0
