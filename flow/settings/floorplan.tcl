# Floorplan

# Core outline
# Fixed at RTL freeze from run 07, where the netlist at the floorplan (scan
# flops included) and the six SRAMs filled 53% of it. With the width and
# height empty, the core is sized again from utilization and aspect.
set core_utilization 0.53
set core_aspect 1.5
set core_width 2323.20
set core_height 1538.46
set core_margin 10.08

# Tracks on Metal1 to Metal5, on the cells' own grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Macro keep-outs
set halo_pin_edge 20.0
set halo_back_to_back 15.0
set halo_side 10.0
set channel_west 20.0

# Pin layers
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Routing layers for signals and clocks
set route_layer_min Metal2
set route_layer_max Metal5

# Strip heights between the SRAMs, as a share of each column's free height
# Strip A (axial input, buffer reads, overlap access) gets this share of the
# west column and strip B the rest. Strip 1 (x and y multipliers, point FIFO)
# gets this share of the east column and strip 2 (z multipliers) the rest.
set west_strip_a_share 0.5
set east_strip_1_share 0.6

# Density limit in a band beyond each pin-edge keep-out, where the SRAM pins escape
set pin_band 20.0
set pin_band_density 50

# Scan chains, whose pins are placed here and stitched after global placement
set scan_chains_clk 16
