# Detailed routing and antenna repair on the routed wires

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/route.tcl

read_db $build/6_1_global_route.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max

set route_options [detail_route_options $build/reports/detail_route_drc.rpt]
detailed_route {*}$route_options

write_db $build/6_2_route_first.odb

repair_routed_antennas $route_options
check_antennas -report_file $build/reports/detail_route_antennas.txt

# Diodes and moved cells join the supplies.
global_connect
write_db $build/6_2_route.odb
