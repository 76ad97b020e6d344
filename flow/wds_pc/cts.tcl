# ==========================================================================
# cts.tcl : wds_pc trees of ck_core and ck_wr
# ==========================================================================

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]
