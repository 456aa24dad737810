# Hand-off views from the final database

source flow/settings/design.tcl

set views build/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
set database $::env(BUILD)/6_final.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
set corner ""
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
}
set mode ""
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
}
file mkdir $views

# A session writes the abstract and the netlists, or the timing model of one
# corner, or the constraints of one mode. Each timing view loads its own
# corner alone, because with several corners loaded every view gets the slow
# corner's clock-to-output.
if {$corner eq "" && $mode eq ""} {
  read_db $database

  # Abstract
  # Every layer that carries metal is blocked over the whole block, and the
  # TopMetal1 straps stay as the VDD and VSS pins.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Netlists without fill and decap cells
  # Antenna diodes stay: each loads its net, and the SPEF's resistor networks
  # pass through their pins, so a netlist without them leaves those nets
  # partly unannotated when it is read with the SPEF.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $views/${design}_power.v
  exit
}

if {$corner eq ""} {
  set corner slow
}
read_liberty $stdcell_lib($corner)
foreach lib $sram_libs($corner) {
  read_liberty $lib
}
read_db $database

# Parasitics
# The final extraction's SPEF of this corner, or before routing
# (VIEWS_PARASITICS=placement) estimated wires, which serve only to try the
# script out.
if {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) eq "placement"} {
  set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
  estimate_parasitics -placement
} else {
  read_spef [file rootname $database]_$corner.spef
  report_parasitic_annotation
}

set ::clock_tree_built 1

# Mode constraints as read at this corner
# The committed SDC measures the clock arrival in the tool, so the written
# one, with its reference pins resolved, is the view that other tools read.
if {$mode ne ""} {
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
  exit
}

# Timing model
read_sdc constraints/views.sdc
set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# Leakage of the whole block at this corner
sta::redirect_string_begin
report_power -digits 6
set power_report [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+([0-9.eE+-]+)\s} $power_report -> leakage]} {
  error "no total leakage in the power report:\n$power_report"
}

# Supply pins, area and leakage
# write_timing_model lists VDD and VSS as signal inputs and gives the area of
# the cells alone, without the semicolon, and no leakage. The supplies become
# pg_pin groups at the corner's voltage, the area becomes the die's, and the
# leakage from the power report follows the area.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set file [open $liberty]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
set edits [regsub {\n( *)nom_voltage[^\n]*\n} $text "&\\1voltage_map (VDD, $voltage);\n\\1voltage_map (VSS, 0.0);\n" text]
if {![regexp {leakage_power_unit\s*:\s*1pW;} $text]} {
  error "$liberty: the leakage unit is not 1pW"
}
incr edits [regsub {\n( *)area : [\d.]+ *\n} $text [format "\n\\1area : %.2f;\n\\1cell_leakage_power : %.1f;\n" $area [expr {$leakage * 1e12}]] text]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub "pin\\(\"$pin\"\\) \\{\[^\}\]*\\}" $text \
    "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]
}
if {$edits != 4} {
  error "$liberty: $edits of the 4 edits to the supply pins and area matched"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
