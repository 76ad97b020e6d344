# ==========================================================================
# views.tcl : abstract, timing view and parasitics of a finished block
# ==========================================================================
# One session writes one view. With several corners loaded, a fast view
# would take the slow clock-to-output and hide hold misses at the top.

set ::clock_tree_built 1
source flow/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir

if {$::env(STAGE) eq "views_lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells [concat [list $kit_tap_cell] $kit_fill_cells] $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/$design.sdc
} elseif {[regexp {^views_sdc_(.+)$} $::env(STAGE) -> mode]} {
  # The committed constraints count port budgets from the registers' mean
  # clock arrival through a helper of the sign-off command. Written out on
  # the finished layout, each mode's constraints hold plain values.
  write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
} else {
  extract_parasitics -ext_model_file $kit_rcx_rules
  set view_name ${design}_[string tolower $corner]
  write_spef $view_dir/$view_name.spef
  read_spef $view_dir/$view_name.spef
  write_timing_model -library_name $view_name -cell_name $design $view_dir/$view_name.lib
}
