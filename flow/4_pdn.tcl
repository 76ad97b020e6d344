# ==========================================================================
# 4_pdn.tcl : power grid
# ==========================================================================

source flow/common.tcl

source flow/$level/pdn.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning \
    -error_file $build_dir/reports/4_pdn.$net.rpt
}
check_supply_pins
save_stage 4_pdn
