# ==========================================================================
# 5_scan_swap.tcl : plain flops become scan flops
# ==========================================================================

source flow/common.tcl
source flow/scan.tcl

swap_scan_flops
global_connect
check_supply_pins

save_stage 5_scan_swap
