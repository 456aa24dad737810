# Clock balancing on extracted parasitics, sourced by the ECO stage
# Expects the routed database, both corners and their SPEF loaded, and eco_out,
# which names the buffers apart from an earlier round's. Arrivals
# are the latest rising edges over the loaded corners.

# The skew target leaves 0.15 ns of the 0.6 ns budget to the repairs and the
# rerouting that follow. Slew is read at the slow corner, where it is highest.
set balance_buffer sg13g2_buf_2
set balance_max_stages 4
set balance_skew_target 0.45
set balance_slew_limit 0.2
set balance_step 0.12

proc balance_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock input of a tree cell
proc balance_clock_input {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[lsearch -exact {A CLK} [get_property $pin lib_pin_name]] >= 0} {
      return $pin
    }
  }
  return ""
}

proc balance_driver {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc balance_insert {pin name} {
  global balance_buffer
  set inst [get_cells -of_objects $pin]
  set odb_inst [sta::sta_to_db_inst $inst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [$odb_inst getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  insert_buffer -buffer_cell $balance_buffer -load_pins [list [get_full_name $pin]] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
}

proc balance_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [balance_arrival $pin]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

source scripts/clock_sinks.tcl
set sinks [clock_sinks clk]
if {[llength $sinks] == 0} {
  error "balance_clock: no clk sinks found"
}

# Slew at the clock pins
# A register hung straight on a tree buffer far away gets a buffer of its own.
set count 0
foreach pin $sinks {
  if {[get_property $pin slew_max_rise] > $balance_slew_limit} {
    balance_insert $pin clock_slew_buffer_$count
    incr count
  }
}
puts "balance_clock: $count clock pins over [format %.3f $balance_slew_limit] ns of slew buffered"

# Tree above each sink
set latest [lindex [balance_range $sinks] 1]
set floor [expr {$latest - $balance_skew_target}]
set children {}
set subtree {}
set roots {}
set cells {}
foreach pin $sinks {
  set below [get_full_name $pin]
  set inst [balance_driver $pin]
  while {$inst ne ""} {
    set inst_name [get_full_name $inst]
    dict set cells $inst_name $inst
    dict lappend subtree $inst_name $pin
    if {![dict exists $children $inst_name]} {
      dict set children $inst_name {}
    }
    if {[lsearch -exact [dict get $children $inst_name] $below] < 0} {
      dict lappend children $inst_name $below
    }
    set below $inst_name
    set input [balance_clock_input $inst]
    if {$input eq ""} break
    set inst [balance_driver $input]
  }
  if {[lsearch -exact $roots $below] < 0} {
    lappend roots $below
  }
}

# Early branches
# From the root down, a branch whose earliest sink is ahead of the floor is
# delayed at its clock input, as long as its latest sink does not pass the
# latest of the whole tree. Otherwise its children are tried.
# A buffer is added only if the branch's latest sink stays behind the latest
# of the tree by the delay that the last buffer added.
set step $balance_step
set stages 0
set branches 0
set queue $roots
while {[llength $queue] > 0} {
  set node [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {![dict exists $subtree $node]} continue
  lassign [balance_range [dict get $subtree $node]] low high
  if {$low >= $floor} continue
  set input [balance_clock_input [dict get $cells $node]]
  if {$input ne "" && $high + ($floor - $low) <= $latest} {
    set added 0
    while {$low < $floor && $added < $balance_max_stages && $high + $step <= $latest} {
      set earlier $low
      balance_insert $input clock_balance_${eco_out}_${branches}_$added
      set input [balance_clock_input [balance_driver $input]]
      incr added
      lassign [balance_range [dict get $subtree $node]] low high
      set step [expr {$low - $earlier}]
    }
    incr stages $added
    incr branches
    continue
  }
  foreach child [dict get $children $node] {
    if {[dict exists $subtree $child]} {
      lappend queue $child
    }
  }
}

lassign [balance_range $sinks] low high
puts [format "balance_clock: %d buffers on %d branches; sinks from %.3f to %.3f ns, skew %.3f ns" \
  $stages $branches $low $high [expr {$high - $low}]]
