# ==========================================================================
# check_netlist.tcl : netlist of a stage for the equivalence check
# ==========================================================================
# The scan outputs leave the netlist, as they leave the RTL reference.

source flow/common.tcl

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells [list $kit_tap_cell] [file rootname $stage_in].check.v
