# Constraint check on a placed database, one mode a run
# CHECK_DB=... CHECK_SDC=... openroad -exit scripts/check_constraints.tcl
# Fails on an unconstrained endpoint, a name or exception that matches nothing,
# an illegal SRAM placement or an unconnected supply pin.

source flow/settings/design.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

read_db $::env(CHECK_DB)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $stdcell_lib($corner)
  foreach lib $sram_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set block [ord::get_db_block]

# Names that match nothing
# Each object query of the SDC is watched while it is read, and so is each
# exception, to test later that it covers some path.
set unmatched {}
set exceptions {}
proc watch_query {command code result operation} {
  if {$code == 0 && [llength $result] == 0 && "-quiet" ni $command} {
    lappend ::unmatched $command
  }
}
proc watch_exception {command operation} {
  lappend ::exceptions $command
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
foreach command $queries {
  trace add execution $command leave watch_query
}
foreach command $exception_commands {
  trace add execution $command enter watch_exception
}

read_sdc $::env(CHECK_SDC)

foreach command $queries {
  trace remove execution $command leave watch_query
}
foreach command $exception_commands {
  trace remove execution $command enter watch_exception
}
foreach query $unmatched {
  fail "sdc: '$query' matches nothing"
}
if {[llength $unmatched] == 0} {
  puts "ok   sdc: every query matches"
}

# Exceptions that cover no path
foreach exception $exceptions {
  set command [lindex $exception 0]
  set arguments [lrange $exception 1 end]
  set ends {}
  foreach key {-from -to -through} {
    set index [lsearch -exact $arguments $key]
    if {$index >= 0} {
      lappend ends $key [lindex $arguments [expr {$index + 1}]]
    }
  }
  set paths [find_timing_paths {*}$ends -path_delay max -unconstrained -group_path_count 1]
  if {[llength $paths] == 0} {
    set paths [find_timing_paths {*}$ends -path_delay min -unconstrained -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    fail "exception: $command $arguments covers no path"
  }
}
puts "ok   exceptions: [llength $exceptions] read"

# Unconstrained endpoints and unclocked registers
set setup_report [file join [file dirname $::env(CHECK_DB)] check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set file [open $setup_report]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  fail "check_setup: [lindex [split $findings "\n"] 0] (see $setup_report)"
} else {
  puts "ok   check_setup: clean"
}

# SRAM placement
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro: $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name lies outside the core"
  }
  if {[$box xMin] % $step || [$box yMin] % $step} {
    fail "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro: $name has orientation [$inst getOrient], which its symmetry does not allow"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "macro: $name overlaps [$other getName]"
    }
  }
}
puts "ok   macros: [llength $macros] checked"

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "supply: [expr {$open_supplies - 10}] more supply pins not connected"
} elseif {$open_supplies == 0} {
  puts "ok   supply pins: all connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid: $net $message"
  }
}

if {$failures > 0} {
  puts "check_constraints: $failures failed ([file tail $::env(CHECK_SDC)])"
  exit 1
}
puts "check_constraints: all passed ([file tail $::env(CHECK_SDC)])"
