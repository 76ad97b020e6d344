# ==========================================================================
# 3_pins.tcl : pin placement
# ==========================================================================

source flow/common.tcl

source flow/$level/pins.tcl

write_pin_placement $build_dir/reports/3_pins.tcl
save_stage 3_pins
