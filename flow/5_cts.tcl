# Clock gate clones, clock tree, and setup and hold repair with the tree built

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl

read_db $build/4_place.odb
read_flow_sdc
set_wire_parasitics
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock gate clones near their registers
source scripts/clone_clock_gates.tcl
detailed_placement
estimate_parasitics -placement
repair_design

# Tree
# The builder's root segment runs from the clk pin at the middle of the south
# edge north to the centre of the registers and SRAM clock pins, and the tree
# branches from there. IHP's fanout limit of 8 binds the clock nets too, so
# leaves take at most 8 sinks.
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_buffer $leaf_buffer -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -distance_between_buffers $buffer_distance \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# Constraints again with the tree built
# Port budgets count from the clock's mean arrival, which only the built tree gives.
set ::clock_tree_built 1
read_flow_sdc
set_wire_parasitics
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3

# Setup, then hold with both corners loaded
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_repair_buffer_percent -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
write_db $build/5_cts.odb

# Reports
estimate_parasitics -placement
set report [open $build/reports/cts_timing.txt w]
foreach corner $corners {
  puts $report [format "%-5s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build/reports/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build/reports/cts_hold_paths.txt
puts [exec cat $build/reports/cts_timing.txt]
