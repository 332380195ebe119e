# Orrisroot-TBM clock tree

# Time clock wires as M5, where the tree is routed, not by the platform's mean.
set_wire_rc -clock -layer M5

# Build from LVT buffers and bound the skew, so that the builder does not spend
# skew on timing.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -balance_levels -max_skew $clock_max_skew
repair_clock_nets
