# ==========================================================================
# 6_global_place.tcl : first global placement
# ==========================================================================

source flow/common.tcl

global_placement -timing_driven -density $place_density

report_stage_timing 6_global_place
save_stage 6_global_place
