# Global-route estimate against extraction, on one routed database

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl

set out $::env(MARGIN_OUT)
file mkdir $out
read_db $::env(MARGIN_DB)
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc write_checks {name} {
  global out
  report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 4 -no_line_splits > $out/${name}_electrical.txt
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format end \
    -digits 4 > $out/${name}_setup_slow.txt
  report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -format end \
    -digits 4 > $out/${name}_hold_fast.txt
}

# The routed netlist on the placement estimate, then on its global routes
estimate_parasitics -placement
write_checks placement

global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
write_checks estimate

# The same netlist on its extraction
foreach corner $corners {
  read_spef -corner $corner $::env(MARGIN_SPEF)_$corner.spef
}
write_checks extracted
