# ==========================================================================
# run_ack.sed : run flag without the acknowledge, a real difference
# ==========================================================================
s/^module wds_host_fifo$/module wds_host_fifo_mutant/
s/wr_run <= wr_rst_n & ~wr_req & ~ack_sync & (wr_run/wr_run <= wr_rst_n \& ~wr_req \& (wr_run/
