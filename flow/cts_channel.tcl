# Partition tree: one tree from the lane_clk pin. The core divider's gate
# stays as it is, and its branch is balanced against the lane registers.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -no_gate_clones
