# Third ECO round: nets over a slew or capacitance limit on their extracted wire
# repair_design buffers a net by its own estimate of the wire, on which a long or detoured
# routed net (_32115_/Y on run 10: 303 fF for one load 590 um away) is within its limits, so
# the first two rounds (flow/6_3_eco.tcl) leave such nets alone. This round buffers the nets
# that STA finds over a limit on the extracted wires, every 200 um at most, with every other
# net held untouched, and then repairs setup and hold as the other rounds do.
#
# A net is taken when its driver or a load stands within 5% of a slew or capacitance limit,
# not only over it, since the reroute of a round's own nets moves its neighbours' coupling.
# On run 16's sixth-round result, STA's -violators list and violation count both left out
# _35244_/Y at 300.7 fF against 300 (a slack of -0.7 fF), and sign-off failed that pin at
# 300.6 fF. So the nets are read from the nearest pins of the full check report, by their
# own figures.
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
# Share of a limit above which a net is taken, and the number of nearest pins read for each check
set eco_near_limit 0.95
set eco_near_count 5000

# Pins at or above a share of their slew or capacitance limit, from a report_check_types
# report of the nearest pins of each check. Every line must parse, and a check whose last
# listed pin is still above the share may have more beyond the list, so either is an error.
proc eco_near_limits {report share} {
  set pins {}
  set check ""
  set last ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
      continue
    }
    if {$line in {"max slew" "max capacitance"}} {
      if {$check ne "" && $last ne "" && $last >= $share} {
        error "eco: $check list ends at [format %.3f $last] of its limit, past which pins are unlisted"
      }
      set check $line
      set last ""
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+\((MET|VIOLATED)\)$} \
          $line -> pin limit value slack]} {
      if {$limit <= 0} {
        error "eco: limit $limit for $pin"
      }
      set last [expr {$value / $limit}]
      if {$last >= $share} {
        lappend pins $pin
      }
      continue
    }
    error "eco: unparsed line in the check report: $line"
  }
  if {$check eq ""} {
    error "eco: the check report lists no slew or capacitance check"
  }
  if {$last ne "" && $last >= $share} {
    error "eco: $check list ends at [format %.3f $last] of its limit, past which pins are unlisted"
  }
  return $pins
}

source scripts/eco_steps.tcl
eco_read $eco_in
set electrical_report $build/reports/${eco_out}_electrical_before.txt
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count $eco_near_count -digits 4 -no_line_splits
set report [sta::redirect_string_end]
set out [open $electrical_report w]
puts -nonewline $out $report
close $out

set block [ord::get_db_block]
eco_snapshot

remove_fillers
global_route -start_incremental

# Nets within the share of a limit on the extracted wire, from the report above
set violators [eco_near_limits $report $eco_near_limit]
set opened {}
foreach pin [lsort -unique $violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    set net [get_nets -quiet -of_objects [get_ports -quiet $pin]]
  }
  if {$net eq ""} {
    error "eco: no net found for pin $pin"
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
puts "eco: [dict size $opened] nets over [expr {round($eco_near_limit * 100)}]% of a limit on extracted wire, buffered by length"
repair_design -max_wire_length $eco_wire_length -slew_margin $eco_wire_slew_margin -cap_margin $eco_wire_cap_margin
foreach net $held {
  $net setDoNotTouch 0
}

# Setup and hold
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

eco_legalize
eco_reroute $eco_in $eco_out
