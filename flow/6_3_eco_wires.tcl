# Third ECO round: nets over a slew or capacitance limit on their extracted wire
# repair_design buffers a net by its own estimate of the wire, on which a long or detoured
# routed net (_32115_/Y on run 10: 303 fF for one load 590 um away) is within its limits, so
# the first two rounds (flow/6_3_eco.tcl) leave such nets alone. This round buffers the nets
# that STA finds over a limit on the extracted wires, every 200 um at most, with every other
# net held untouched, and then repairs setup and hold as the other rounds do.
#
# The shared steps (scripts/eco_steps.tcl) read the database, legalize with every unchanged
# cell locked and reroute the nets that changed. There is no clock balance in this round: the
# first two did it, and it only adds delay.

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

source scripts/eco_steps.tcl
eco_read $eco_in
set electrical_report $build/reports/${eco_out}_electrical_before.txt
report_check_types -max_slew -max_capacitance -violators > $electrical_report

set block [ord::get_db_block]
eco_snapshot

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

eco_legalize
eco_reroute $eco_in $eco_out
