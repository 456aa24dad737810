# Placement

# Global placement
# The cells fill about 42% of the free rows at the floorplan, so a target
# density of 0.6 keeps each unit compact and leaves room for repair buffers.
set place_density 0.6
# Routability-driven placement, because the ring of eight lane slots pushed
# pruner and pair-issue logic into the strip under bank Z, and global routing
# no longer converged there with plain timing-driven placement.
set place_timing_driven 1
set place_routability_driven 1

# Port buffers
set port_buffer sg13g2_buf_4

# Buffers at the SRAM pin edges, on nets that reach several SRAMs
# Placed this far beyond the pin-edge keep-out, in the band where the pins escape.
set sram_pin_buffer sg13g2_buf_2
set sram_pin_buffer_offset 3.0

# SRAM outputs buffered at the pin edge above this share of their 64 fF limit on
# the placement estimate. On run 17's first extraction the 95th percentile of extracted
# over estimated load on the 352 SRAM outputs was 1.49, so 0.54 of the limit here stands
# for the 80% at which they were buffered on extracted wire before.
set sram_output_buffer sg13g2_buf_4
set sram_output_limit 0.064
set sram_output_load_share 0.54

# Longest wire after the electrical repair
# Single-drive gates reached loads 590 um away on run 10, and their routed wire broke the slew
# limit where the estimate had seen none. Buffering by length on run 10's clock tree database
# added 2,713 buffers in 2,022 nets and halved the slew and capacitance misses at global route.
set max_wire_length 400

# Setup repair
set setup_margin 0.0
set max_repair_buffer_percent 20

# Tie cells, shared after global placement within the fanout limit
set tie_max_loads 8
set tie_max_span 40.0

# Spare cells for metal-only ECOs
# One group of these gates is placed in every spare_pitch square whose rows are at
# least spare_min_density full of cells after global placement. Their inputs are
# tied low, at most tie_max_loads to a tie. No flops: every flop must sit on a scan
# chain, and the chains are stitched before the spares exist.
set spare_pitch 170.0
set spare_min_density 0.15
set spare_cells {
  sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_xor2_1
}
set spare_tie sg13g2_tielo
