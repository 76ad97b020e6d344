# ==========================================================================
# wr_run_ack.sed : run flag without its acknowledge term
# ==========================================================================
s/^module wds_host_fifo$/module wds_host_fifo_mutant/
s/wr_run <= wr_rst_n & ~wr_req & ~ack_sync;/wr_run <= wr_rst_n \& ~wr_req;/
