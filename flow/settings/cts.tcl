# Clock tree

# Clock gate clones
set clone_max_sinks 32
set clone_max_span 150.0

# Free registers on clk, grouped like the clones
# A weak buffer takes the place of the gate's drive of 1, so that the groups
# scale with the corner as the gated branches do.
set register_group_buffer sg13g2_buf_2

# Tree builder
set root_buffer sg13g2_buf_16
set tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
set leaf_buffer sg13g2_buf_8
set sink_cluster_size 8
set sink_cluster_diameter 100
set buffer_distance 400

# Delay chains cut back at the slow corner, towards this quantile of the
# arrivals of the sinks behind no delay buffer
set delay_trim_quantile 0.5

# Early SRAM clocks, for the SRAMs whose reads bind setup
set early_sram_clocks {u_axial_sram.u_macro u_overlap_sram.u_macro}
set sram_clock_advance 0.3

# Setup repair
# Legalization after repair cost a clock gate enable 8 ps (u_pruner clone
# GATE pins), so setup is repaired here with a little margin.
set cts_setup_margin 0.02

# Hold repair
# A hold margin of 30 ps was seen to leave nothing at sign-off, whose
# extracted parasitics differ from the placement estimate.
set hold_margin 0.08
set max_hold_buffer_percent 30
