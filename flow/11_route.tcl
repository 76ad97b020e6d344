# ==========================================================================
# 11_route.tcl : global route, repair, detailed route
# ==========================================================================

set ::clock_tree_built 1
source flow/common.tcl
source $::env(PNR_OPTIONS)

lassign $route_layers bottom_layer top_layer

# global route, which stops the stage on any overflow
global_route -congestion_report_file $build_dir/reports/11_route.congestion.rpt \
  -verbose

# repair on the global routes
estimate_parasitics -global_routing
report_corner_slack 11_route_global
hold_back_clocks $repair_held_clocks
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_hold
restore_clocks $repair_held_clocks

# The repairs leave SLVT cells with slack to spare. A level can send them
# back to LVT, each only while setup keeps its margin.
if {[info exists slvt_recovery] && $slvt_recovery} {
  source flow/slvt_recover.tcl
  recover_slvt $setup_margin
}

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/11_route.congestion_repair.rpt
check_placement -verbose -report_file_name $build_dir/reports/11_route.placement.rpt
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_clock_arrivals 11_route_global
report_corner_slack 11_route_global

# antennas
check_antennas -report_file $build_dir/reports/11_route.antenna_global.rpt

# detailed route
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/11_route.drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/11_route.antenna.rpt

save_stage 11_route

# Any marker left by the router stops the flow here, with the stage saved
# for a look.
set violations 0
if {[file exists $build_dir/reports/11_route.drc.rpt]} {
  set channel [open $build_dir/reports/11_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "11_route: $violations router violations"
if {$violations > 0} {
  error "$violations router violations, see $build_dir/reports/11_route.drc.rpt"
}
