# Timing ECO on the routed database with extracted parasitics
# The parasitics are those of flow/extract.tcl on the routed database. Early
# clock branches are delayed first (scripts/balance_clock.tcl). Slew,
# capacitance, setup and hold misses left are repaired in place: new and
# resized cells are legalized, every net on a cell that changed or moved loses
# its wires, and the router redoes them. With nothing changed the routed
# database passes unchanged.
# ECO_IN names the routed database that a round starts from and ECO_OUT the
# one that it writes; the Makefile runs two rounds, since the repairs of the
# first time new nets without wire and the second sees them extracted.

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/route.tcl

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build/$eco_in.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use_repair
foreach corner $corners {
  read_spef -corner $corner $build/${eco_in}_$corner.spef
}

puts [format "eco: setup %.3f ns, hold %.3f ns on $eco_in" [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_out}_electrical_before.txt

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock balance, then repair
# repair_design warns that the routed wires stand in for its estimate (EST-0027),
# which is what is wanted here.
remove_fillers
global_route -start_incremental
source scripts/balance_clock.tcl
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100

# New buffers sized for their wire
# The repairs see no wire on the nets that they create, because the extracted
# parasitics cover only the old nets, so they pick the smallest buffer. A
# buffer of drive 1 was then seen driving 266 fF of new wire. Each new buffer
# is now sized up by the span of the pins that it drives.
set buffer_by_span {60 1 150 2 300 4 1e9 8}
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  foreach {limit size} $buffer_by_span {
    if {$span <= $limit} break
  }
  if {$size > $drive} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    incr resized
  }
}
puts "eco: $resized new buffers sized up for their wire"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
filler_placement $filler_cells

# Wires of every net on a new, resized or moved cell are redone.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
if {[dict size $touched] == 0} {
  file copy -force $build/$eco_in.odb $build/$eco_out.odb
  exit
}
global_route -end_incremental -congestion_report_file $build/reports/${eco_out}_congestion.rpt

set route_options [detail_route_options $build/reports/${eco_out}_route_drc.rpt]
detailed_route {*}$route_options
repair_routed_antennas $route_options
check_antennas -report_file $build/reports/${eco_out}_antennas.txt
global_connect
write_db $build/$eco_out.odb
