# Wire parasitics before extraction

proc set_wire_parasitics {} {
  global wire_resistance wire_capacitance clock_wire_resistance clock_wire_capacitance
  global layer_resistance layer_capacitance
  dict for {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $layer_capacitance $layer]
  }
  set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
}
