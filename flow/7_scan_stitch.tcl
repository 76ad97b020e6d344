# ==========================================================================
# 7_scan_stitch.tcl : scan chains stitched by location
# ==========================================================================

source flow/common.tcl
source flow/scan.tcl

stitch_scan_chains $build_dir/reports/7_scan_chains.rpt

check_constraints $build_dir/reports/7_scan_stitch.setup.rpt
save_stage 7_scan_stitch
