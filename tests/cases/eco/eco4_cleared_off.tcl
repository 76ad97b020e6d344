# ==========================================================================
# eco4_cleared_off.tcl : scan ECO settings with cleared left plain
# ==========================================================================

# A bad case for the scan shift check: the release 1.4 settings with
# u_host_fifo.cleared left off, so that it stays a plain flop on no chain.
source flow/wds_pc/eco4.tcl
set eco_scan_flops [lsearch -all -inline -not $eco_scan_flops u_host_fifo.cleared*]
