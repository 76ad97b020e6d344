# ==========================================================================
# pnr_options.tcl : layout tool settings beyond OpenROAD's own commands
# ==========================================================================

# Reset gates stay as synthesis built them. Rebuilt, they left the
# equivalence check of the placed netlist without a proof.
set_opt_config -keep_reset_gates 1

# --------------------------------------------------------------------------
# Options added to the flow's commands
# --------------------------------------------------------------------------
# The tree builder spends skew on data paths unless a skew limit bounds
# it, and the port budgets want every register near the mean arrival.
set pnr_options {
  clock_tree_synthesis {-max_skew 25 -max_slew 45}
}

proc tool_options {command} {
  if {[dict exists $::pnr_options $command]} {
    return [dict get $::pnr_options $command]
  }
  return {}
}
