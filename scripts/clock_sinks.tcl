# Sinks of a clock: register clock pins and SRAM clock pins, clock gates aside

proc clock_sinks {clock_name} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
    if {![get_property $pin is_register_clock] && \
        [lsearch -exact {A_CLK B_CLK A_BIST_CLK B_BIST_CLK CLK} [get_property $pin lib_pin_name]] < 0} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne $clock_name} continue
    lappend sinks $pin
  }
  return $sinks
}
