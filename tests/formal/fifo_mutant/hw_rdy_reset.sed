# ==========================================================================
# hw_rdy_reset.sed : host ready without its reset term
# ==========================================================================
s/^module wds_host_fifo$/module wds_host_fifo_mutant/
s/assign hw_rdy = ~full & wr_run & wr_rst_n;/assign hw_rdy = ~full \& wr_run;/
