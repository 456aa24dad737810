# Detailed routing with antenna repair, for the routing and ECO stages

proc detail_route_options {drc_report} {
  global route_end_iteration route_seed
  return [list -output_drc $drc_report -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1]
}

# Antennas left after routing get diodes and another pass of the router.
# The fillers come out first to make room for the diodes.
proc repair_routed_antennas {route_options} {
  global filler_cells
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas
    filler_placement $filler_cells
    detailed_route {*}$route_options
  }
}
