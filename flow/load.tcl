# Kit views and corners for every OpenROAD stage

source flow/settings/design.tcl
set build $::env(BUILD)
file mkdir $build/reports
set_thread_count $threads

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $stdcell_lib($corner)
  foreach lib $sram_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# The flow times the functional mode with scan_en free, so that electrical
# repair buffers its net (case analysis would hide it) and hold repair after
# the clock tree sees the shift paths. Paths from scan_en itself are dropped
# here: it is 0 in the functional mode, and the shift mode times it at 40 ns.
# The repairs aim below the SDC's fanout limit unless the limit itself is asked for.
proc read_flow_sdc {{fanout_target 1}} {
  global flow_sdc flow_max_fanout
  read_sdc $flow_sdc
  if {$fanout_target} {
    set_max_fanout $flow_max_fanout [current_design]
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

source flow/parasitics.tcl

# Slack at each corner and the worst paths, on the parasitics loaded
proc write_timing_reports {stage} {
  global build corners
  set report [open $build/reports/${stage}_timing.txt w]
  foreach corner $corners {
    puts $report [format "%-5s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $report
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $build/reports/${stage}_setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $build/reports/${stage}_hold_paths.txt
  puts [exec cat $build/reports/${stage}_timing.txt]
}
