# Clock gate cloning by location
# A gate whose registers spread over the die would need a deep tree of its
# own behind a cell of drive 1. Its registers are split by recursive bisection
# into groups of at most clone_max_sinks within clone_max_span, and each group
# gets a copy of the gate on the same clock, enable and test enable, placed at
# the group's centre. Expects block, dbu, clone_max_sinks, clone_max_span and
# register_group_buffer.

source scripts/location_groups.tcl

# Centre of a group of {iterm x y} sinks
proc group_centre {group} {
  set count [llength $group]
  return [list [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count)}] \
    [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count)}]]
}

# A new cell at the centre of a group, driving its sinks on a new clock net
proc drive_group {master cell_name net_name group} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $cell_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $cell setLocation {*}[group_centre $group]
  $cell setPlacementStatus PLACED
  return [list $cell $net]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set max_span [expr {int($clone_max_span * $dbu)}]
set gates_cloned 0
set clones 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [location_groups $sinks $clone_max_sinks $max_span]
  if {[llength $groups] == 1} continue
  incr gates_cloned

  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm GATE] getNet]
  set test_enable [[$gate findITerm SCE] getNet]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      $gate setLocation {*}[group_centre $group]
      $gate setPlacementStatus PLACED
      incr index
      continue
    }
    lassign [drive_group $gate_master "[$gate getName]_clone$index" "[$gated getName]_clone$index" $group] clone clone_net
    [$clone findITerm CLK] connect $clock
    [$clone findITerm GATE] connect $enable
    [$clone findITerm SCE] connect $test_enable
    [$clone findITerm GCLK] connect $clone_net
    incr index
    incr clones
  }
}
puts "clone_clock_gates: $gates_cloned gates cloned into $clones more"

# Free registers in groups behind one buffer each
# A register on clk without a gate would otherwise go to a tree of its own,
# which the builder spreads over the die for 830 sparse sinks and joins to
# the root by a delay chain. Behind a local buffer, each group becomes a
# node of the one tree like a gate, with the same buffers beneath it. A group
# of one joins the nearest group that has room, since a lone register gets no
# buffer beneath its node and is then made up by delay buffers.
set group_master [[ord::get_db] findMaster $register_group_buffer]
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst getMaster] eq $gate_master} continue
  set box [$inst getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set groups {}
set singles {}
foreach group [location_groups $sinks $clone_max_sinks $max_span] {
  if {[llength $group] == 1} {
    lappend singles [lindex $group 0]
  } else {
    lappend groups $group
  }
}
foreach single $singles {
  lassign $single iterm x y
  set nearest -1
  set nearest_distance 1e18
  set index 0
  foreach group $groups {
    if {[llength $group] < $clone_max_sinks} {
      lassign [group_centre $group] group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    incr index
  }
  if {$nearest < 0} {
    lappend groups [list $single]
  } else {
    lset groups $nearest [concat [lindex $groups $nearest] [list $single]]
  }
}

set index 0
foreach group $groups {
  lassign [drive_group $group_master "register_clock_buffer_$index" "register_clock_$index" $group] buffer group_net
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $group_net
  incr index
}
puts "clone_clock_gates: [llength $sinks] free registers on clk in $index groups, [llength $singles] lone ones joined to others"
