# Routing

# Global-route capacity left on each layer
# Crowding Metal2 slows detailed routing most, so it keeps the most room.
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50

# Antenna repair
set antenna_iterations 5
set antenna_margin 15

# Repair margins on global routes
# From the global-route estimate against the first extraction of run 17's routed
# netlist (derived in the run record of run 18). Electrical margins in percent of
# a limit, timing margins in ns.
set route_slew_margin 20
set route_cap_margin 20
set route_setup_margin 0.05
set route_hold_margin 0.07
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

# ECO margins on extracted parasitics
set eco_setup_margin 0.0
set eco_hold_margin 0.02
