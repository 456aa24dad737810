# Placement

# Global placement
# The cells fill about 42% of the free rows at the floorplan, so a target
# density of 0.6 keeps each unit compact and leaves room for repair buffers.
set place_density 0.6
# Routability-driven placement doubled the run time here for a longer wire,
# a worse slack and no less global-route overflow (none either way).
set place_timing_driven 1
set place_routability_driven 0

# Setup repair
set setup_margin 0.0
set max_repair_buffer_percent 20

# Tie cells, shared after global placement within the fanout limit
set tie_max_loads 8
set tie_max_span 40.0
