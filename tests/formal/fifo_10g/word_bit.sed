# ==========================================================================
# word_bit.sed : grade FIFO whose parity flag leaves out word 0
# ==========================================================================
s/assign head_perr = |head\[ERR_LSB +: PAR_BITS\];/assign head_perr = |head[ERR_LSB + 1 +: PAR_BITS - 1];/
