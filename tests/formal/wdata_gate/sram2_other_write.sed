# ==========================================================================
# sram2_other_write.sed : SRAM 2 data gated by SRAM 3's write enable
# ==========================================================================
/u_sram2 (/,/);/s/\.wdata(wdata\[2\])/.wdata(mw_data \& {DATA_BITS{write[3]}})/
