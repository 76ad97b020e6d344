# ==========================================================================
# 13_eco_top.tcl : top rebuilt around the ECO'd partition's abstract
# ==========================================================================

source flow/kit.tcl

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage_in  $::env(STAGE_IN)
source flow/$level/settings.tcl
file mkdir $build_dir/reports

set_thread_count $::env(THREADS)

# The top's own layout is release 1.0's, read from its final DEF. The
# partition's master comes from the abstract written after the ECO, so the
# database and every view written from it carry the new abstract.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_in

# the same supply connections and checks as the finished release
global_connect
check_placement -verbose -report_file_name $build_dir/reports/13_eco_top.placement.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/13_eco_top.$net.rpt
}

write_db      $build_dir/13_eco_top.odb
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat [list $kit_tap_cell] $kit_fill_cells] $build_dir/final.v

extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/final.spef
