# ==========================================================================
# 12_finish.tcl : fill, final checks and the final database
# ==========================================================================

set ::clock_tree_built 1
source flow/common.tcl
source flow/spares.tcl

# Each port's net carries the port's name. Repairs on a net that runs
# straight from a block to a port can leave the port on a new net and the
# port's name on the driver's side, which a netlist reads as one net with
# two drivers.
proc name_port_nets {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      $other rename [regsub -all {[^A-Za-z0-9_]} $name _]_inner
    }
    $net rename $name
    puts "port $name takes back its net name"
  }
}

name_port_nets

# fill every gap in the rows
filler_placement $kit_fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/12_finish.placement.rpt
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/12_finish.$net.rpt
}
check_antennas -report_file $build_dir/reports/12_finish.antenna.rpt
check_spare_gates 12_finish

# The database goes out before extraction, which drops the router's
# patches.
save_stage 12_finish
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat [list $kit_tap_cell] $kit_fill_cells] $build_dir/final.v

# timing on extracted wires, one SPEF for every corner
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $build_dir/final.spef
}
check_constraints $build_dir/reports/12_finish.setup.rpt
report_clock_arrivals 12_finish
report_stage_timing 12_finish
report_corner_slack 12_finish
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/12_finish.electrical.rpt
report_design_area

# scheduled clock offsets of the level, where it has them
if {[file exists flow/$level/schedule.tcl]} {
  source flow/$level/schedule.tcl
  report_sram_offsets 12_finish
}
