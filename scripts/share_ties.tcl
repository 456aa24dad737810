# Tie cells shared by neighbouring loads
# Every flop without a reset holds its RESET_B high through a tie cell, and
# the floorplan gave each constant input a tie of its own. After global
# placement the loads of each tie kind are grouped by location, at most
# tie_max_loads within tie_max_span, and each group gets one tie at its
# centre. Expects block, dbu, tie_max_loads and tie_max_span.

source scripts/location_groups.tcl

set max_span [expr {int($tie_max_span * $dbu)}]
foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  set old_ties 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {[llength [$net getBTerms]] > 0} {
        error "share_ties: $master_name [$inst getName] drives a port"
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    } else {
      odb::dbInst_destroy $inst
    }
    incr old_ties
  }
  if {[llength $loads] == 0} continue

  set index 0
  foreach group [location_groups $loads $tie_max_loads $max_span] {
    set x [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
    set tie [odb::dbInst_create $block $master "${master_name}_shared_$index"]
    set net [odb::dbNet_create $block "${master_name}_shared_net_$index"]
    [$tie findITerm $pin_name] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr index
  }
  puts "share_ties: $old_ties $master_name cells for [llength $loads] loads became $index"
}
