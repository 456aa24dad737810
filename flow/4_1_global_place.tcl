# Global placement, scan stitching, port and SRAM pin buffers, electrical repair and legalization

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

read_db $build/3_pdn.odb
read_flow_sdc
set_wire_parasitics
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use_repair

# Global placement
set placement_options [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_timing_driven} {
  lappend placement_options -timing_driven
}
if {$place_routability_driven} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Scan chains
source scripts/scan_stitch.tcl

# Port buffers
source scripts/port_buffers.tcl
buffer_every_port $port_buffer

# Buffers at the SRAM pin edges
estimate_parasitics -placement
source scripts/sram_pin_buffers.tcl

# Electrical repair, long wires buffered
estimate_parasitics -placement
repair_design -verbose -max_wire_length $max_wire_length

# Legal placement
detailed_placement
check_placement
global_connect

report_design_area
write_db $build/4_1_global_place.odb
