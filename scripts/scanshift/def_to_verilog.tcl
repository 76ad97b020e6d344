# ==========================================================================
# def_to_verilog.tcl : placed layout to a Verilog netlist
# ==========================================================================

source flow/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [list $sram_lef] $::env(EXTRA_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# A net can keep the name of a port that stitching moved to another net.
# Verilog would make the two one net, so such a net is renamed first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$block findNet $name]
  if {$net eq "NULL" || [$bterm getNet] eq $net} {
    continue
  }
  set index 0
  while {[$block findNet "${name}_inner$index"] ne "NULL"} {
    incr index
  }
  $net rename "${name}_inner$index"
  puts "renamed net $name to ${name}_inner$index"
}

# Taps have no function and no simulation model.
write_verilog -remove_cells [list $kit_tap_cell] $::env(VERILOG_FILE)
