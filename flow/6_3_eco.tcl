# Timing and electrical ECO on the routed database with extracted parasitics
# The Makefile runs this script twice: a repair round on the first extraction and
# a check round on the repair round's extraction, which passes its input on when
# it finds nothing to mend. ECO_IN names the routed database that a round starts
# from, ECO_OUT the one that it writes, and ECO_ROLE the round (repair or check).

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/route.tcl

source scripts/eco_steps.tcl
source scripts/port_buffers.tcl

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_role $::env(ECO_ROLE)
if {$eco_role ni {repair check}} {
  error "eco: unknown role $eco_role"
}

# Margins and fanout of the round
# The repair round aims at the flow's fanout target and at margins above the check round's, so
# that its own reroute and antenna diodes leave the check round nothing to mend. The check round
# holds the SDC's fanout limit and the margins that cover the fill.
set setup_margin $eco_setup_margin($eco_role)
set hold_margin $eco_hold_margin($eco_role)
set fanout_target [expr {$eco_role eq "repair"}]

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

eco_read $eco_in $fanout_target

# The nets between the ports and their buffers are held through the repairs, as in
# placement, and released before the antenna repair, which stops on a dont_touch net.
foreach bterm [signal_ports] {
  [$bterm getNet] setDoNotTouch 1
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count $eco_near_count -digits 4 -no_line_splits
set report [sta::redirect_string_end]
set out [open $build/reports/${eco_out}_electrical_before.txt w]
puts -nonewline $out $report
close $out

set block [ord::get_db_block]
eco_snapshot
remove_fillers
global_route -start_incremental

# Clock balance
source scripts/balance_clock.tcl

# Nets near a limit on extracted wire
# repair_design buffers a net by its own estimate of the wire, on which a long or
# detoured routed net (_32115_/Y on run 10: 303 fF for one load 590 um away) is within
# its limits. So every net whose driver or a load stands at 95% of a slew or
# capacitance limit or more on the extraction is buffered by length here, with every
# other net held, since the reroute of a round's own nets moves its neighbours' coupling.
# The nets are read from the nearest pins of the full check report, by their own
# figures, because STA's -violators list left out a pin 0.7 fF over its limit on run 16.
set opened {}
foreach pin [lsort -unique [eco_near_limits $report $eco_near_limit]] {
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
set held {}
foreach net [$block getNets] {
  if {![dict exists $opened [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: [dict size $opened] nets at [expr {round($eco_near_limit * 100)}]% of a limit or more on extracted wire, buffered by length"
if {[dict size $opened]} {
  repair_design -max_wire_length $eco_wire_length -slew_margin $eco_wire_slew_margin -cap_margin $eco_wire_cap_margin
}
foreach net $held {
  $net setDoNotTouch 0
}

# Fanout and what else the extraction shows
# repair_design warns that the routed wires stand in for its estimate (EST-0027),
# which is what is wanted here.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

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

# Setup and hold
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Every port still meets its buffer.
set ports [ports_meeting_logic]
if {[llength $ports]} {
  error "eco: ports meeting logic: [lmap bterm $ports { $bterm getName }]"
}
foreach bterm [signal_ports] {
  [$bterm getNet] setDoNotTouch 0
}

eco_legalize
eco_reroute $eco_in $eco_out
