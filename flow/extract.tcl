# Extraction of a routed database, and its timing at each corner
# EXTRACT_DB names the database and EXTRACT_NAME the files written beside it:
# NAME.spef with the kit's rules, NAME_slow.spef and NAME_fast.spef with the
# capacitance scaled by 1.12 and 0.88, and reports/NAME_timing.txt with its paths.
# With FILL_CORNERS=1 the same follows with a trial fill drawn as grounded metal,
# in NAME_fill.spef, NAME_slow_fill.spef and NAME_fast_fill.spef.
# Extraction drops the router's patches from the database in memory, so
# nothing is written back to the database here.

source flow/load.tcl
source flow/settings/route.tcl
source flow/settings/fill.tcl
source flow/fill.tcl

set name $::env(EXTRACT_NAME)
read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# The writer stamps the time of the run, so the header's date is emptied to let a
# rebuild give the same file.
proc write_extraction {file corners} {
  global build name capacitance_scale
  write_spef $build/$file.spef
  set source [open $build/$file.spef]
  set text [read $source]
  close $source
  if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
    error "extract: no *DATE line in $build/$file.spef"
  }
  set plain [open $build/$file.spef w]
  puts -nonewline $plain $text
  close $plain
  foreach corner $corners {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF" scaled_text]} {
      error "extract: no *C_UNIT 1 PF line in $build/$file.spef"
    }
    set scaled [open $build/${name}_$corner.spef w]
    puts -nonewline $scaled $scaled_text
    close $scaled
  }
}

set plain_corners [lmap corner $corners { if {$corner in $fill_corners} continue; set corner }]
extract_parasitics -ext_model_file $rcx_rules
write_extraction $name $plain_corners

# Trial fill
if {[llength $fill_corners]} {
  metal_fill $fill_rules
  puts "extract: [ground_fill] fill shapes drawn as grounded metal"
  extract_parasitics -ext_model_file $rcx_rules
  write_extraction ${name}_fill $fill_corners
}

foreach corner $corners {
  read_spef -corner $corner $build/${name}_$corner.spef
}

write_timing_reports $name
