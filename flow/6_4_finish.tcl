# Final database, netlist, DEF and layout picture

source flow/load.tcl
source flow/settings/floorplan.tcl

read_db $build/6_4_fill.odb
set ::clock_tree_built 1
read_flow_sdc

# Every cell joins the supplies, fillers and diodes too.
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v

# Cell count and area without fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $build/reports/final_area.txt w]
puts $report [format "cells %d (fillers aside: %d), cell area %.0f um2" $cells $fillers $cell_area]
close $report

exec -ignorestderr $::env(PYTHON_EXE) flow/layout_image.py $build/6_final.def $build/reports/final.png \
  $tech_lef $stdcell_lef {*}$sram_lefs
