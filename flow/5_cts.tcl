# Clock gate clones, clock tree, and setup and hold repair with the tree built

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl

read_db $build/4_place.odb
read_flow_sdc
set_wire_parasitics
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock gate clones near their registers
source scripts/clone_clock_gates.tcl
detailed_placement
estimate_parasitics -placement
repair_design

# Tree
# The builder's root segment runs from the clk pin at the middle of the south
# edge north to the centre of the registers and SRAM clock pins, and the tree
# branches from there. IHP's fanout limit of 8 binds the clock nets too, so
# leaves take at most 8 sinks.
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_buffer $leaf_buffer -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -distance_between_buffers $buffer_distance \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Delay chains cut back at the slow corner
# The builder sizes its delay chains on fast-corner arrivals. There a buffer
# is a small share of the differences it makes up, which come mostly from
# wire, so at slow each chain overshoots (run 10: 0.11 ns a buffer against
# 0.035 ns of difference, and 2.72 ns insertion where the sinks behind no
# chain arrived by 2.15 ns). Each chain loses buffers from its end until the
# middle of the arrivals beneath it is nearest the target. Outer chains go
# first, since the inner ones follow them.
proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_delay_buffer {inst} {
  string match delaybuf_* [$inst getName]
}

proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# Drivers from a clock net up to the root, through each cell's clock input
proc clock_drivers {net} {
  set drivers {}
  while {[set driver [driver_inst $net]] ne "NULL"} {
    lappend drivers $driver
    set input [clock_input $driver]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}

proc subtree_arrivals {net} {
  global clock_sinks
  set arrivals {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $clock_sinks $inst]} {
        lappend arrivals [get_property [dict get $clock_sinks $inst] arrival_max_rise]
      } elseif {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $arrivals
}

source scripts/clock_sinks.tcl
set clock_sinks {}
foreach pin [clock_sinks clk] {
  dict set clock_sinks [[sta::sta_to_db_pin $pin] getInst] $pin
}

set chains {}
foreach inst [$block getInsts] {
  if {![is_delay_buffer $inst]} continue
  set driver [driver_inst [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [is_delay_buffer $driver]} continue
  set chain [list $inst]
  while 1 {
    set loads [net_loads [output_net [lindex $chain end]]]
    if {[llength $loads] != 1 || ![is_delay_buffer [[lindex $loads 0] getInst]]} break
    lappend chain [[lindex $loads 0] getInst]
  }
  lappend chains [list [llength [clock_drivers [[$inst findITerm A] getNet]]] $chain]
}

set unpadded {}
dict for {inst pin} $clock_sinks {
  set padded 0
  foreach driver [clock_drivers [[sta::sta_to_db_pin $pin] getNet]] {
    if {[is_delay_buffer $driver]} {
      set padded 1
    }
  }
  if {!$padded} {
    lappend unpadded [get_property $pin arrival_max_rise]
  }
}
set unpadded [lsort -real $unpadded]
set delay_target [lindex $unpadded [expr {int([llength $unpadded] * $delay_trim_quantile)}]]

set removed 0
foreach depth [lsort -unique -integer [lmap item $chains {lindex $item 0}]] {
  set cuts {}
  foreach item $chains {
    lassign $item chain_depth chain
    if {$chain_depth != $depth} continue
    set last [lindex $chain end]
    set arrivals [subtree_arrivals [output_net $last]]
    if {[llength $arrivals] == 0} continue
    set middle [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}]
    set stage [expr {([get_property [get_pins [$last getName]/X] arrival_max_rise] - \
      [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]) / [llength $chain]}]
    set count [expr {min([llength $chain], max(0, int(floor(($middle - $delay_target) / $stage + 0.5))))}]
    if {$count > 0} {
      lappend cuts [lrange $chain end-[expr {$count - 1}] end]
    }
  }
  foreach cut $cuts {
    foreach buffer [lreverse $cut] {
      set input_net [[$buffer findITerm A] getNet]
      set output [output_net $buffer]
      foreach iterm [net_loads $output] {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  estimate_parasitics -placement
}
puts [format "delay chains: %d, %d buffers removed, target %.3f ns from %d sinks behind none" \
  [llength $chains] $removed $delay_target [llength $unpadded]]

# Early SRAM clocks
# An SRAM read spends most of the cycle inside the macro. On run 20 the delay chains clocked the
# axial SRAM 0.31 ns after its output registers, while its address and data inputs had 1.0 ns to
# spare. So the clock pins of the SRAMs named in the settings move up their delay chain, to the
# chain net whose arrival is nearest to sram_clock_advance before their own.
set advanced 0
foreach pin [get_pins -of_objects [get_cells $early_sram_clocks] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
  set iterm [sta::sta_to_db_pin $pin]
  set arrival [get_property $pin arrival_max_rise]
  set sram_arrival([get_full_name $pin]) $arrival
  set best ""
  set best_error 1e9
  set net [$iterm getNet]
  while {[set driver [driver_inst $net]] ne "NULL"} {
    set input [clock_input $driver]
    if {$input eq "NULL"} break
    set net [$input getNet]
    set upstream [driver_inst $net]
    if {$upstream eq "NULL" || ![is_delay_buffer $upstream]} break
    if {[llength [net_loads $net]] >= $flow_max_fanout} continue
    set error [expr {abs($arrival - $sram_clock_advance - \
      [get_property [get_pins [$upstream getName]/X] arrival_max_rise])}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
    incr advanced
  }
}
estimate_parasitics -placement
puts "early SRAM clocks: $advanced pins moved up their delay chains"
foreach {name arrival} [array get sram_arrival] {
  puts [format "  %s from %.3f to %.3f ns" $name $arrival [get_property [get_pins $name] arrival_max_rise]]
}

# Constraints again with the tree built
# Port budgets count from the clock's mean arrival, which only the built tree gives.
set ::clock_tree_built 1
read_flow_sdc
set_wire_parasitics
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3

# Setup, then hold with both corners loaded
repair_timing -setup -setup_margin $cts_setup_margin -max_buffer_percent $max_repair_buffer_percent -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
write_db $build/5_cts.odb

# Reports
estimate_parasitics -placement
write_timing_reports cts
