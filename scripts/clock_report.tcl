# Clock insertion delay and skew over every clk sink, one corner a session
# Usage: CLOCK_DB=... CLOCK_CORNER=slow|typ|fast [CLOCK_SPEF=...] CLOCK_REPORT=... openroad -exit scripts/clock_report.tcl
# Sinks are the clock pins of every register and SRAM port that clk reaches.
# Clock gates are nodes of the tree, not sinks. Insertion is the latest arrival of the rising edge at a sink,
# and skew the spread of the latest arrivals, both with the SDC's derates.
# The script exits with an error when a budget is missed or nothing is found.

source flow/settings/design.tcl
set corner $::env(CLOCK_CORNER)

# The flow itself times slow and fast only.
set stdcell_lib(typ) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_libs(typ) [lmap master $sram_masters { string cat $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }]
set insertion_budget 2.7
set skew_budget 0.6

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
define_corners $corner
read_liberty -corner $corner $stdcell_lib($corner)
foreach lib $sram_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  source flow/parasitics.tcl
  set_wire_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Sinks of clk
source scripts/clock_sinks.tcl
set sinks [clock_sinks clk]
if {[llength $sinks] == 0} {
  error "clock_report: no clk sinks found"
}

# Arrivals of the rising edge
set latest -1e9
set earliest 1e9
set sram_latest -1e9
set sram_earliest 1e9
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "clock_report: no arrival at [get_full_name $pin]"
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set sram_latest [expr {max($sram_latest, $arrival)}]
    set sram_earliest [expr {min($sram_earliest, $arrival)}]
  }
}
set skew [expr {$latest - $earliest}]

set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $corner, parasitics $parasitics"
puts $report "clk sinks [llength $sinks]"
puts $report [format "insertion delay %.3f ns at %s (budget %.1f)" $latest $latest_pin $insertion_budget]
puts $report [format "earliest arrival %.3f ns at %s" $earliest $earliest_pin]
puts $report [format "skew %.3f ns (budget %.1f)" $skew $skew_budget]
puts $report [format "SRAM clock pins from %.3f to %.3f ns" $sram_earliest $sram_latest]
set verdict [expr {$latest <= $insertion_budget && $skew <= $skew_budget ? "met" : "missed"}]
puts $report "budgets $verdict"
close $report
puts [exec cat $::env(CLOCK_REPORT)]
if {$verdict ne "met"} {
  exit 1
}
