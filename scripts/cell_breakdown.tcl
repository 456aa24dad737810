# Cell counts of a database by origin
# Reads BREAKDOWN_DB and writes BREAKDOWN_REPORT. Cells are sorted by master first
# and by the name prefix that the flow step gave them second. A cell that fits no
# class stops the script, so a new flow step cannot hide among the logic cells.

read_db $env(BREAKDOWN_DB)
set block [ord::get_db_block]

# Classes in report order, each with the rule that places a cell in it
set classes {
  sram       "SRAM macros"
  logic      "logic from synthesis"
  scan       "scan flops"
  gate       "clock gates from synthesis"
  clone      "clock gate clones"
  tree       "clock tree buffers and dummy loads"
  repair     "repair buffers (placement, tree, routing and ECO)"
  sram_buf   "SRAM pin and output buffers"
  port       "port buffers"
  hold       "hold delay cells"
  tie        "tie cells"
  spare      "spare gates and their ties"
  diode      "antenna diodes"
  filler     "fillers (not counted)"
}

proc cell_class {name master} {
  if {[string match spare_* $name]} {
    return spare
  }
  switch -glob -- $master {
    RM_IHPSG13_* { return sram }
    sg13g2_fill_* - sg13g2_decap_* { return filler }
    sg13g2_antennanp { return diode }
    sg13g2_tiehi - sg13g2_tielo { return tie }
    sg13g2_sdf* { return scan }
    sg13g2_slgcp_* { return [expr {[string match "*_clone*" $name] ? "clone" : "gate"}] }
    sg13g2_dlygate* { return hold }
  }
  switch -glob -- $name {
    clkbuf_* - clkload* - clock_balance_* - register_clock_buffer_* - delaybuf_* { return tree }
    input* - output* - port_buf_* { return port }
    sram_pin_buf_* - sram_out_buf_* { return sram_buf }
    hold* { return hold }
    fanout* - place* - wire* - rebuffer* - split* - max_length* - max_cap* - load_slew* - length_buf* { return repair }
    _*_ { return logic }
  }
  error "cell_breakdown: no class for $name ($master)"
}

set counts [dict create]
set areas [dict create]
foreach {class label} $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class [$inst getName] [$master getName]]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open $env(BREAKDOWN_REPORT) w]
puts $report [format "%-52s %8s %12s" "class" "cells" "area_um2"]
set total 0
set total_area 0.0
foreach {class label} $classes {
  set count [dict get $counts $class]
  set area [dict get $areas $class]
  puts $report [format "%-52s %8d %12.0f" $label $count $area]
  if {$class ni {filler sram}} {
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
}
puts $report [format "%-52s %8d %12.0f" "standard cells without fillers" $total $total_area]
close $report
puts "cell_breakdown: $total standard cells without fillers in $env(BREAKDOWN_DB)"
