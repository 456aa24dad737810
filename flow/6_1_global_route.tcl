# Global routing, repair on routed parasitics, antenna repair and filler cells

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

read_db $build/5_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use_repair

dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routes
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 3
report_worst_slack -min -digits 3

# Repair on routed parasitics, twice
# A net that a repair creates is timed on the placement estimate until it is
# routed. On a first trial a nand3_1 of the register read multiplexer then
# drove a new wire buffer 400 um away: 80 fF estimated, 0.316 pF once routed
# round the SRAM column, and the setup repaired to +0.004 ns read -1.625 ns.
# The second pass sees the first one's nets routed.
for {set pass 1} {$pass <= $route_repair_passes} {incr pass} {
  if {$pass > 1} {
    estimate_parasitics -global_routing
    puts [format "route repair pass %d: setup %.3f ns, hold %.3f ns" $pass [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_$pass.rpt
}

# Antennas
# Placement holds the nets between the ports and their buffers from the repairs
# (dont_touch), and repair_antennas stops on such a net (ODB-0373 on scan_en), so they
# are released first.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.txt

# Fillers go in before detailed routing, so the router sees every cell.
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $build/6_1_global_route.odb

# Reports
estimate_parasitics -global_routing
write_timing_reports global_route
