# Third ECO round, for the nets that break slew or capacitance on their extracted wire
# repair_design buffers a net by its own wire estimate, which sees a long or detoured routed net
# (_32115_/Y: 303 fF for a load 590 um away on run 10) as within limits. This round is the ECO
# script with one step ahead of its repair_design: the nets that STA still finds over a limit
# on the extracted wires are buffered by length, every other net held untouched meanwhile.

set eco_wire_length 200

proc buffer_violating_nets {} {
  global build eco_out eco_wire_length
  report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_out}_electrical_wires.txt
  set source [open $build/reports/${eco_out}_electrical_wires.txt]
  set violators {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend violators $pin
    }
  }
  close $source

  set block [ord::get_db_block]
  set opened {}
  foreach pin [lsort -unique $violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      set net [get_nets -quiet -of_objects [get_ports -quiet $pin]]
    }
    if {$net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK" && ![$db_net isSpecial]} {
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
  puts "eco: [dict size $opened] nets over a limit on extracted wire, buffered by length"
  eco_repair_design -max_wire_length $eco_wire_length
  foreach net $held {
    $net setDoNotTouch 0
  }
}

rename repair_design eco_repair_design
proc repair_design {args} {
  buffer_violating_nets
  eco_repair_design {*}$args
}

source flow/6_3_eco.tcl
