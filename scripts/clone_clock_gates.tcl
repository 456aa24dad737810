# Clock gate cloning by location
# A gate whose registers spread over the die would need a deep tree of its
# own behind a cell of drive 1. Its registers are split by recursive bisection
# into groups of at most clone_max_sinks within clone_max_span, and each group
# gets a copy of the gate on the same clock, enable and test enable, placed at
# the group's centre. Expects block, dbu, clone_max_sinks and clone_max_span.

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
