# Clock gate cloning by location
# A gate whose registers spread over the die would need a deep tree of its
# own behind a cell of drive 1. Its registers are split by recursive bisection
# into groups of at most clone_max_sinks within clone_max_span, and each group
# gets a copy of the gate on the same clock, enable and test enable, placed at
# the group's centre. Expects block, dbu, clone_max_sinks, clone_max_span and
# register_group_buffer.

source scripts/location_groups.tcl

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
    set x [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
    if {$index == 0} {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
      continue
    }
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
    set clone_net [odb::dbNet_create $block "[$gated getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm CLK] connect $clock
    [$clone findITerm GATE] connect $enable
    [$clone findITerm SCE] connect $test_enable
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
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
      set group_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set group_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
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
  set x [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
  set y [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
  set buffer [odb::dbInst_create $block $group_master "register_clock_buffer_$index"]
  set group_net [odb::dbNet_create $block "register_clock_$index"]
  $group_net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $group_net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $group_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "clone_clock_gates: [llength $sinks] free registers on clk in $index groups, [llength $singles] lone ones joined to others"
