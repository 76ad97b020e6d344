# ==========================================================================
# 8_global_place_scan.tcl : global placement with the chains in
# ==========================================================================

source flow/common.tcl

global_placement -timing_driven -incremental -density $place_density

report_stage_timing 8_global_place_scan
save_stage 8_global_place_scan
