# ==========================================================================
# wr_run_reset.sed : release 1.3 run flag with its reset term at 1
# ==========================================================================
s/^module wds_host_fifo$/module wds_host_fifo_mutant/
s/wr_run <= wr_rst_n & ~wr_req & ~ack_sync & (wr_run/wr_run <= 1'b1 \& ~wr_req \& ~ack_sync \& (wr_run/
