# Extraction of a routed database, and its timing at each corner
# EXTRACT_DB names the database and EXTRACT_NAME the files written beside it:
# NAME.spef with the kit's rules, NAME_slow.spef and NAME_fast.spef with the
# capacitance scaled by 1.12 and 0.88, and reports/NAME_timing.txt.
# Extraction drops the router's patches from the database in memory, so
# nothing is written back to the database here.

source flow/load.tcl
source flow/settings/route.tcl

set name $::env(EXTRACT_NAME)
read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$name.spef
set source [open $build/$name.spef]
set text [read $source]
close $source
foreach corner $corners {
  set scaled [open $build/${name}_$corner.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF"]
  close $scaled
  read_spef -corner $corner $build/${name}_$corner.spef
}

set report [open $build/reports/${name}_timing.txt w]
foreach corner $corners {
  puts $report [format "%-5s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
puts [exec cat $build/reports/${name}_timing.txt]
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $build/reports/${name}_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $build/reports/${name}_hold_$corner.txt
}
