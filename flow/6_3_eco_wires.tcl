# Third ECO round: nets over a slew or capacitance limit on their extracted wire
# repair_design buffers a net by its own estimate of the wire, on which a long or detoured
# routed net (_32115_/Y on run 10: 303 fF for one load 590 um away) is within its limits, so
# the first two rounds (flow/6_3_eco.tcl) leave such nets alone. This round buffers the nets
# that STA finds over a limit on the extracted wires, every 200 um at most, with every other
# net held untouched, and then repairs setup and hold as the other rounds do.
#
# Only new and resized cells may move. On run 10 this round legalized without that, moved the
# drivers of _32035_ and _30156_ by 4 to 16 um, and their rerouted nets came out over their
# limits (3.9 ns of slew against 2.5). Every other placed cell is now locked while the new
# ones are legalized, so that only the nets on new or resized cells lose their wires.
# There is no clock balance in this round: the first two did it, and it only adds delay.

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/route.tcl

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)

# Longest wire that a buffered net keeps, and the margins that it is buffered to, since
# its new wires are rerouted and extracted only after this round
set eco_wire_length 200
set eco_wire_slew_margin 20
set eco_wire_cap_margin 20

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
set electrical_report $build/reports/${eco_out}_electrical_before.txt
report_check_types -max_slew -max_capacitance -violators > $electrical_report

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
}

remove_fillers
global_route -start_incremental

# Nets over a limit on the extracted wire, from the violators' report above
set violators {}
set source [open $electrical_report]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
    lappend violators $pin
  }
}
close $source
set opened {}
foreach pin [lsort -unique $violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    set net [get_nets -quiet -of_objects [get_ports -quiet $pin]]
  }
  if {$net eq ""} {
    error "eco: no net found for violating pin $pin"
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "CLOCK" && ![$db_net isSpecial]} {
    dict set opened [$db_net getName] $db_net
  }
}

# Buffer those nets by length, every other net held
set held {}
foreach net [$block getNets] {
  if {![dict exists $opened [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: [dict size $opened] nets over a limit on extracted wire, buffered by length"
repair_design -max_wire_length $eco_wire_length -slew_margin $eco_wire_slew_margin -cap_margin $eco_wire_cap_margin
foreach net $held {
  $net setDoNotTouch 0
}

# Setup and hold
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

# Legal placement of the new and resized cells, every other placed cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked during legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are redone.
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    if {$master eq [[$inst getMaster] getName]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# and of every net whose pins changed, as where a repair removed a buffer
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || \
      [dict get $pins_before $name] != [$net getITermCount] + [$net getBTermCount]} {
    dict set touched $name $net
  }
}
puts "eco: $moved cells moved without a new master"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
filler_placement $filler_cells
global_route -end_incremental -congestion_report_file $build/reports/${eco_out}_congestion.rpt

set route_options [detail_route_options $build/reports/${eco_out}_route_drc.rpt]
detailed_route {*}$route_options
repair_routed_antennas $route_options
check_antennas -report_file $build/reports/${eco_out}_antennas.txt
global_connect
write_db $build/$eco_out.odb
