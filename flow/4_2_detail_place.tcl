# Setup repair with the slow and fast corners loaded, then legal placement and reports

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

read_db $build/4_1_global_place.odb

# Shared tie cells
# The edits are made before the timer builds its graph, which they would leave stale.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source scripts/share_ties.tcl
source scripts/spare_cells.tcl

read_flow_sdc
set_wire_parasitics
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use_repair

estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_repair_buffer_percent -repair_tns 100
report_wns -digits 3
repair_design -verbose

# Legal placement
# The detailed improver swaps cells for wire length alone and undid the
# setup repair, so only mirroring follows legalization.
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 3

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/4_place.odb

# Reports
estimate_parasitics -placement
write_timing_reports place
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end \
  >> $build/reports/place_timing.txt

# Area and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open $build/reports/place_area.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cells %d, cell area %.0f um2, SRAM area %.0f um2, utilization %.1f%%" $cells $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / [$core dx] / [$core dy]}]]
close $report
puts [exec cat $build/reports/place_area.txt]

# Picture
write_def $build/4_place.def
exec -ignorestderr $::env(PYTHON_EXE) flow/layout_image.py $build/4_place.def $build/reports/place.png \
  $tech_lef $stdcell_lef {*}$sram_lefs
