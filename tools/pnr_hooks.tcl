# The tree builder takes a skew limit, which would otherwise be spent on timing.
proc build_clock_tree {} {
  global clock_buffers clock_leaf_fanout clock_tree_skew
  clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_leaf_fanout -max_skew $clock_tree_skew
}
