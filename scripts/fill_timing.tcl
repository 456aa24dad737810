# Extraction and endpoint slack of a filled database, with its fill as drawn or grounded

source flow/load.tcl
source flow/settings/route.tcl

set step $::env(FILL_STEP)
if {$step ni {drawn grounded}} {
  error "FILL_STEP is $step, not drawn or grounded"
}
set out $::env(FILL_OUT)
file mkdir $out

read_db $::env(FILL_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Fill by layer
set fills [$block getFills]
if {[llength $fills] == 0} {
  error "$::env(FILL_DB) holds no fill"
}
set layers {}
foreach fill $fills {
  dict incr layers [[$fill getTechLayer] getName]
}
set report [open $out/${step}_fill.txt w]
dict for {layer count} $layers {
  puts $report "$layer $count"
}
close $report

# OpenRCX leaves fill shapes out of extraction. Drawn again as VSS wires they are
# extracted, but as grounded metal, which overstates the coupling of floating fill.
if {$step eq "grounded"} {
  set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
  }
}

# Extraction as the sign-off does it
# The sign-off sets the kit's cut resistances, which the technology LEF lacks.
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$step.spef

set source [open $out/$step.spef]
set text [read $source]
close $source
foreach corner $corners {
  set scaled [open $out/${step}_$corner.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF"]
  close $scaled
  read_spef -corner $corner $out/${step}_$corner.spef
}

# Slack of every endpoint
foreach {side corner} {max slow min fast} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no $side paths at $corner"
  }
  set report [open $out/${step}_$side.tsv w]
  foreach end $ends {
    puts $report [join [list [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] [get_property $end slack]] \t]
  }
  close $report
}
