# Fill: wider fillers, and metal fill in the database

source flow/load.tcl
source flow/settings/fill.tcl

read_db $build/6_3_eco_check.odb

# Wider fillers
remove_fillers
filler_placement $fill_filler_cells
check_placement

# Metal1 to TopMetal1
density_fill -rules $fill_rules

# Fill over the SRAMs
# The macros bring their own density, and their layouts are the kit's, so every fill
# shape that reaches into an SRAM, or within its spacing of one, is removed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set margin [expr {$dbu * 1}]
set removed 0
set kept 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set inside 0
  foreach box $macros {
    if {[$rect xMax] + $margin > [$box xMin] && [$rect xMin] - $margin < [$box xMax] &&
        [$rect yMax] + $margin > [$box yMin] && [$rect yMin] - $margin < [$box yMax]} {
      set inside 1
      break
    }
  }
  if {$inside} {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    incr kept
  }
}
puts "fill shapes: $kept kept, $removed removed over the SRAMs"

write_db $build/6_4_fill.odb
