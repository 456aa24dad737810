# Buffers at the SRAM pin edges
#
# Nets that reach several SRAMs. The BIST port's registers drive the same
# pins on all six macros. The electrical repair then builds one tree for each
# such net, and one buffer may serve the two macros of a back-to-back pair,
# whose pin edges face away from each other, so its wire runs round a macro
# (run 11: B_BIST_BM[16] of the stereo SRAM at 2.24 ns of slew against
# 0.595). Here every macro on such a net gets a buffer of its own at its pin
# edge, and the repair that follows drives only those buffers.
#
# Heavily loaded SRAM outputs. An output whose register stands far from the
# pin edge (run 15: bank Z A_DOUT[5], 193 um, 72.48 fF against 64 at slow)
# gets a buffer at the pin edge that then drives the wire.
#
# Needs: a placed design with the timer loaded and parasitics estimated,
# halo_pin_edge from the floorplan settings and the sram_* settings of the
# placement stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Beside the mean of some pins of a macro, out of its pin edge, past the keep-out (um)
proc pin_edge_location {inst iterms} {
  global halo_pin_edge sram_pin_buffer_offset
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set xs 0
  set ys 0
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    set xs [expr {$xs + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set ys [expr {$ys + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {$xs / [llength $iterms]}]
  set y [expr {$ys / [llength $iterms]}]
  set clearance [expr {round(($halo_pin_edge + $sram_pin_buffer_offset) * $dbu)}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $clearance}]
  } else {
    set y [expr {[$box yMax] + $clearance}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "sram_pin_buffers: the timer has no pin $name"
  }
  return $pin
}

# Input pins of the macros, by net and macro; clock pins are the tree's
set loads [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    dict lappend loads [$net getName] [list [$inst getName] $iterm]
  }
}

set sram_input_buffers 0
foreach net_name [lsort [dict keys $loads]] {
  set by_macro [dict create]
  foreach load [dict get $loads $net_name] {
    lassign $load inst_name iterm
    dict lappend by_macro $inst_name $iterm
  }
  if {[dict size $by_macro] < 2} {
    continue
  }
  dict for {inst_name iterms} $by_macro {
    set inst [$block findInst $inst_name]
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins [lmap iterm $iterms { timer_pin $iterm }] \
      -location [pin_edge_location $inst $iterms] \
      -buffer_name sram_pin_buf_$sram_input_buffers -net_name sram_pin_net_$sram_input_buffers
    incr sram_input_buffers
  }
}
puts "sram_pin_buffers: $sram_input_buffers buffers on nets that reach several SRAMs"

# SRAM outputs above their share of the limit on the estimate at slow
proc net_capacitance {pin corner} {
  sta::redirect_string_begin
  report_net -corner $corner -digits 6 [get_full_name [get_nets -of_objects $pin]]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> total]} {
    error "sram_pin_buffers: no capacitance read for [get_full_name $pin]"
  }
  return $total
}

set report [open $build/reports/place_sram_outputs.txt w]
set sram_output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} continue
    set total [net_capacitance [timer_pin $iterm] slow]
    if {$total <= $sram_output_load_share * $sram_output_limit} continue
    set pins {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend pins [timer_pin $load]
      }
    }
    insert_buffer -buffer_cell $sram_output_buffer -load_pins $pins -location [pin_edge_location $inst [list $iterm]] \
      -buffer_name sram_out_buf_$sram_output_buffers -net_name sram_out_net_$sram_output_buffers
    puts $report [format "%s/%s %.2f fF, %d loads" [$inst getName] [[$iterm getMTerm] getName] \
      [expr {$total * 1e3}] [llength $pins]]
    incr sram_output_buffers
  }
}
close $report
puts [format "sram_pin_buffers: %d SRAM outputs above %.0f fF estimated buffered at the pin" \
  $sram_output_buffers [expr {$sram_output_load_share * $sram_output_limit * 1e3}]]
