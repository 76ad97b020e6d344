# ==========================================================================
# views.tcl : abstract and timing view of a placed block
# ==========================================================================
# One session writes one view. With several corners loaded, a fast view
# would take the slow clock-to-output and hide hold misses at the top.

source flow/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir

if {$::env(STAGE) eq "views_lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
} else {
  estimate_parasitics -placement
  set view_name ${level}_[string tolower $corner]
  write_timing_model -library_name $view_name -cell_name $level $view_dir/$view_name.lib
}
