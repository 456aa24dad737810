# Steps of an ECO round (flow/6_3_eco.tcl)
#
# A round reads a routed database with its extracted parasitics (eco_read),
# notes every cell and net (eco_snapshot), makes its repairs, legalizes the
# new and resized cells with every other placed cell locked (eco_legalize),
# and reroutes the nets whose cells or pins changed (eco_reroute).
#
# Unlocked legalization moved other cells: on run 10 the drivers of _32035_
# and _30156_ moved by 4 to 16 um, and their rerouted nets came out over their
# limits (3.9 ns of slew against 2.5). So only new and resized cells move.

proc eco_read {eco_in fanout_target} {
  global build corners route_layer_min route_layer_max dont_use_repair
  read_db $build/$eco_in.odb
  set ::clock_tree_built 1
  read_flow_sdc $fanout_target
  set_propagated_clock [all_clocks]
  set_wire_parasitics
  set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
  set_dont_use $dont_use_repair
  foreach corner $corners {
    read_spef -corner $corner $build/${eco_in}_$corner.spef
  }
  puts [format "eco: setup %.3f ns, hold %.3f ns on $eco_in" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Location and master of every cell, pin count of every net
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::eco_pins_before [dict create]
  foreach net [$block getNets] {
    dict set ::eco_pins_before [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
  }
}

proc eco_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::eco_before $name] && \
    [dict get $::eco_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Legal placement of the new and resized cells, every other placed cell locked
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst]} {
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
}

# Wires of every net on a new, resized or moved cell, and of every net whose
# pins changed (as where a repair removed a buffer), are redone. With nothing
# changed the input database is written unchanged.
proc eco_reroute {eco_in eco_out} {
  global build filler_cells
  set block [ord::get_db_block]
  set touched [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    if {[eco_unchanged $inst]} continue
    set name [$inst getName]
    if {[dict exists $::eco_before $name] && \
        [lindex [dict get $::eco_before $name] 1] eq [[$inst getMaster] getName]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::eco_pins_before $name] || \
        [dict get $::eco_pins_before $name] != [$net getITermCount] + [$net getBTermCount]} {
      dict set touched $name $net
    }
  }
  puts "eco: $moved cells moved without a new master"
  puts "eco: [dict size $touched] nets rerouted"
  if {[dict size $touched] == 0} {
    file copy -force $build/$eco_in.odb $build/$eco_out.odb
    return
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  filler_placement $filler_cells
  global_route -end_incremental -congestion_report_file $build/reports/${eco_out}_congestion.rpt

  set route_options [detail_route_options $build/reports/${eco_out}_route_drc.rpt]
  detailed_route {*}$route_options
  repair_routed_antennas $route_options
  check_antennas -report_file $build/reports/${eco_out}_antennas.txt
  global_connect
  write_db $build/$eco_out.odb
}
