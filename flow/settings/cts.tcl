# Clock tree

# Clock gate clones
set clone_max_sinks 32
set clone_max_span 150.0

# Tree builder
set root_buffer sg13g2_buf_16
set tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
set leaf_buffer sg13g2_buf_8
set sink_cluster_size 8
set sink_cluster_diameter 100
set buffer_distance 400

# Hold repair
# A hold margin of 30 ps was seen to leave nothing at sign-off, whose
# extracted parasitics differ from the placement estimate.
set hold_margin 0.08
set max_hold_buffer_percent 30
