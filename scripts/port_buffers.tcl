# A buffer at every digital port
#
# Every port but the clocks meets a buffer and nothing else, so that the block's
# pins see one known cell whatever the logic behind them. buffer_ports skips
# inputs under case analysis, and test_mode is one, so it gets its buffer from
# insert_buffer. The nets between the ports and their buffers are dont_touch, so
# that no repair removes a port buffer or puts another cell on a port's net. The
# buffers themselves stay free: with a dont_touch buffer as a load, repair_design
# stopped (RSZ-3006) on the register net that drives it.

# Signal ports, clocks aside
proc signal_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$bterm getName] ni $clock_ports} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Signal ports whose net touches a cell other than a buffer, delay cell or diode
proc ports_meeting_logic {} {
  set ports {}
  foreach bterm [signal_ports] {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Buffers every port that meets logic, and returns their count
proc buffer_every_port {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }

  set before [llength [ports_meeting_logic]]
  buffer_ports -inputs -outputs -buffer_cell $buffer_cell
  set inserted 0
  foreach bterm [ports_meeting_logic] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} {
      error "port_buffers: output port $name still meets logic after buffer_ports"
    }
    set port_box [$bterm getBBox]
    set x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
    set y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
      -buffer_name port_buf_$inserted -net_name port_net_$inserted
    incr inserted
  }
  set left [ports_meeting_logic]
  if {[llength $left]} {
    error "port_buffers: ports still meeting logic: [lmap bterm $left { $bterm getName }]"
  }

  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      incr count
    }
  }
  foreach bterm [signal_ports] {
    [$bterm getNet] setDoNotTouch 1
  }
  puts "port_buffers: $count buffers, $before ports met logic before ($inserted by insert_buffer)"
  return $count
}
