# Fill: wider fillers, and metal fill in the database

source flow/load.tcl
source flow/settings/fill.tcl
source flow/fill.tcl

read_db $build/6_3_eco_check.odb

# Wider fillers
remove_fillers
filler_placement $fill_filler_cells
check_placement

# Metal1 to TopMetal1
metal_fill $fill_rules

write_db $build/6_4_fill.odb
