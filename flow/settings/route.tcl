# Routing

# Global-route capacity left on each layer
# Crowding Metal2 slows detailed routing most, so it keeps the most room. The
# ring of eight lane slots needed more of Metal2 and Metal3 at bank Z's pin edge.
set layer_adjustment {Metal2 0.55 Metal3 0.45 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50

# Antenna repair
set antenna_iterations 5
set antenna_margin 15

# Metal fill
# The fill is drawn after the ECO rounds and extraction does not see it. The ECO rounds time
# a trial fill as grounded metal in corners of their own (FILL_CORNERS), path by path. Before
# routing there is no fill to time, so the repairs there hold a share of its effect as margin.
# With fill drawn as grounded metal on run 20's routed layout, the worst 200 setup endpoints at
# slow lost 0.09 ns on average at 0.8 um from other metal and 0.16 ns at 0.5 um, and no hold
# endpoint at fast lost more than 0.013 ns. The repairs before routing take 0.1 ns of it, and
# the ECO rounds the rest, path by path.
set fill_setup_margin 0.1
set fill_hold_margin 0.015

# Repair margins on global routes
# From the global-route estimate against the first extraction of run 17's routed
# netlist (derived in the run record of run 18), plus the fill's share. Electrical
# margins in percent of a limit, timing margins in ns.
set route_slew_margin 20
set route_cap_margin 20
set route_setup_margin [expr {0.05 + $fill_setup_margin}]
set route_hold_margin [expr {0.07 + $fill_hold_margin}]
set route_repair_passes 2

# Detailed routing
set route_end_iteration 64
set route_seed 1

# Filler cells, no decaps
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}

# Extraction with the kit's rules, capacitance scaled to the RC corners
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
set capacitance_scale(slow_fill) 1.12
set capacitance_scale(fast_fill) 0.88

# ECO margins on extracted parasitics
# Both rounds time the trial fill, so the check round asks for no margin of its own. The repair
# round asks for more, because its reroute moves its neighbours' coupling. On run 20 both rounds
# asked for 0.02 ns of hold, and the check round rerouted for one endpoint that stood just under
# it (0.020 ns as printed).
set eco_setup_margin(repair) 0.01
set eco_setup_margin(check) 0.0
set eco_hold_margin(repair) 0.02
set eco_hold_margin(check) 0.0
