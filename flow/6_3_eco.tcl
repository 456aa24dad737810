# Timing ECO on the routed database with extracted parasitics
# The parasitics are those of flow/extract.tcl on the routed database. Early
# clock branches are delayed first (scripts/balance_clock.tcl). Slew,
# capacitance, setup and hold misses left are repaired in place, and the
# shared steps (scripts/eco_steps.tcl) legalize the new and resized cells with
# every other cell locked and reroute the nets that changed. With nothing
# changed the routed database passes unchanged.
# ECO_IN names the routed database that a round starts from and ECO_OUT the
# one that it writes. The Makefile runs this script as the first two rounds,
# since the repairs of the first time new nets without wire and the second
# sees them extracted.

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/route.tcl

source scripts/eco_steps.tcl

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
eco_read $eco_in
report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_out}_electrical_before.txt

set block [ord::get_db_block]
eco_snapshot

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
  if {[dict exists $::eco_before [$inst getName]]} continue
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
eco_legalize
eco_reroute $eco_in $eco_out
