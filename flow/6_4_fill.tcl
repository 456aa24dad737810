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
# Metal2 and Metal3 take 1.5 um wide and 5 um long shapes as well, because with 16 narrow lane banks
# the shapes of the trial fill left Metal2 at 33.3% against the global minimum of 35%.
set fill_final_rules flow/settings/fill_final.json
metal_fill $fill_final_rules

write_db $build/6_4_fill.odb
