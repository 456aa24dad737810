# Fifth ECO round: port buffers, and buffers at heavily loaded SRAM outputs
#
# Port buffers. Every digital port meets a buffer and nothing else, so that
# the block's pins see one known cell whatever the logic behind them. Run 15
# had none: 185 ports met logic directly (point_data, prdata and bist_dout
# driven straight from their registers, the cluster and APB inputs straight
# into logic). buffer_ports buffers every input and output except the clocks
# and inputs under case analysis; test_mode is one, and gets its buffer from
# insert_buffer. The buffers start at their ports and are legalized into the
# nearest free sites.
#
# SRAM outputs. On run 15, bank Z's A_DOUT[5] drove its register 193 um away
# unbuffered (72.48 fF against 64 at slow) and some thirty other SRAM outputs
# stood within 20% of the limit; their wires are below the 200 um that the
# wire rounds buffer by. Each SRAM output net above 80% of its pin's limit on
# the extracted wire now gets a buffer at the pin edge, past the keep-out,
# which then drives the wire.
#
# The new nets carry no extracted wire, so the buffers are of drive 4, and
# the wire round after this one repairs what the extraction shows.

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/route.tcl

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)

set port_buffer sg13g2_buf_4
set sram_output_buffer sg13g2_buf_4
# SRAM output load above which the output is buffered: 80% of the 64 fF that
# the slow Liberty views of all three SRAM masters give their output pins
set sram_output_limit 0.064
set sram_output_load_share 0.8

source scripts/eco_steps.tcl
eco_read $eco_in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_snapshot

remove_fillers
global_route -start_incremental

# Signal ports whose net touches a cell other than a buffer, delay cell or diode
proc ports_meeting_logic {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

set before [llength [ports_meeting_logic]]
set count [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "eco: buffer_ports added [expr {[llength [$block getInsts]] - $count}] buffers"
set n 0
foreach bterm [ports_meeting_logic] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT"} {
    error "eco: output port $name still meets logic after buffer_ports"
  }
  set port_box [$bterm getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buf_$n -net_name port_net_$n
  incr n
}
set left [ports_meeting_logic]
puts "eco: ports meeting logic: $before before, [llength $left] after ($n buffered by insert_buffer)"
if {[llength $left]} {
  error "eco: ports still meeting logic: [lmap bterm $left { $bterm getName }]"
}

# SRAM outputs over their share of the limit, read on the extracted wire at slow
proc net_capacitance {pin corner} {
  sta::redirect_string_begin
  report_net -corner $corner -digits 6 [get_full_name [get_nets -of_objects $pin]]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> total]} {
    error "eco: no capacitance read for [get_full_name $pin]"
  }
  return $total
}

set halo [expr {round($halo_pin_edge * $dbu)}]
set offset [expr {round($sram_pin_buffer_offset * $dbu)}]
set report [open $build/reports/${eco_out}_sram_outputs.txt w]
set n 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $pin_name]
    set total [net_capacitance $pin slow]
    if {$total <= $sram_output_load_share * $sram_output_limit} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo - $offset}]
    } else {
      set y [expr {[$box yMax] + $halo + $offset}]
    }
    insert_buffer -buffer_cell $sram_output_buffer -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_out_buf_$n -net_name sram_out_net_$n
    puts $report [format "%s %.2f fF (limit %.2f), %d loads" $pin_name [expr {$total * 1e3}] \
      [expr {$sram_output_limit * 1e3}] [llength $loads]]
    incr n
  }
}
close $report
puts "eco: $n SRAM outputs above [expr {round($sram_output_load_share * 100)}]% of their capacitance limit buffered at the pin"

# Setup and hold, as in the other rounds
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

eco_legalize
eco_reroute $eco_in $eco_out
