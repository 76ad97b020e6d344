# ==========================================================================
# hw_rdy_reset.sed : ready without the host reset, a real difference
# ==========================================================================
s/^module wds_host_fifo$/module wds_host_fifo_mutant/
s/assign hw_rdy = ~full & wr_run & wr_rst_n;/assign hw_rdy = ~full \& wr_run;/
