# ==========================================================================
# 9_detail_place.tcl : repair, legal placement and timing at SS
# ==========================================================================

source flow/common.tcl
source flow/spares.tcl
source flow/scan.tcl

estimate_parasitics -placement

# repair
# Reset gates are kept as synthesis built them. Rebuilt, they left the
# equivalence check of the placed netlist without a proof.
set_opt_config -keep_reset_gates 1
repair_design_with_scan_enable
repair_timing -setup -skip_cell_moves

# spare gates, where the level plans them
insert_spare_gates

# legal placement
detailed_placement
improve_placement

# scan chains by clock gate, where the level asks for them
restitch_scan_chains_by_gate $build_dir/reports/9_scan_chains.rpt
check_placement -verbose -report_file_name $build_dir/reports/9_detail_place.placement.rpt
lock_spare_gates
check_spare_gates 9_detail_place

# supplies
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/9_detail_place.$net.rpt
}

# timing
estimate_parasitics -placement
check_constraints $build_dir/reports/9_detail_place.setup.rpt
report_stage_timing 9_detail_place
report_net -digits 1 [get_nets -of_objects [get_ports scan_en]] \
  > $build_dir/reports/9_detail_place.scan_en.rpt
report_design_area

save_stage 9_detail_place
