# Spare gates of a database, with the nets that an ECO cuts to use them
# Reads SPARE_DB and writes SPARE_REPORT. The groups are the ones that placement
# recorded in the database, each expected to hold every gate of spare_cells.

source flow/settings/place.tcl
read_db $env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set property [odb::dbStringProperty_find $block spare_groups]
if {$property eq "NULL"} {
  error "spare_report: $env(SPARE_DB) records no spare groups"
}
set groups [$property getValue]

# Spares that an ECO has taken are listed by that ECO in spare_used.
set used {}
set property [odb::dbStringProperty_find $block spare_used]
if {$property ne "NULL"} {
  set used [$property getValue]
}

set faults {}
set free 0
set taken 0
set report [open $env(SPARE_REPORT) w]
puts $report "Spare gates in [llength $groups] groups of [llength $spare_cells], inputs tied low"
puts $report "Location is the lower left corner of the cell in um."
puts $report ""
puts $report [format "%-28s %-16s %9s %9s %-6s %s" spare master x y orient "tied inputs (pin=net)"]
foreach group $groups {
  foreach master_name $spare_cells {
    set name "spare_${group}_[string range $master_name 7 end]"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend faults "$name is a [[$inst getMaster] getName], not a $master_name"
    }
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    set box [$inst getBBox]
    set location [format "%-28s %-16s %9.2f %9.2f %-6s" $name $master_name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    if {$name in $used} {
      puts $report "$location used by an ECO"
      incr taken
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend faults "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend faults "$name/$pin is open"
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend faults "$name/$pin is on [$net getName], which no tie drives"
      }
      lappend inputs "$pin=[$net getName]"
    }
    puts $report "$location [join $inputs { }]"
    incr free
  }
}
close $report

# A failed report is removed, so that make cannot take it for a good one.
puts "spare_report: $free free and $taken used spares in [llength $groups] groups, [llength $faults] faults"
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "spare_report: $fault"
  }
  file delete $env(SPARE_REPORT)
  error "spare_report: [llength $faults] faults in the spares of $env(SPARE_DB)"
}
