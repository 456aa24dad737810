# Scan chains traced from scan_in to scan_out through SCD pins and flop outputs

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design_file $::env(SCAN_DESIGN)
set report_file $::env(SCAN_REPORT)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
  write_verilog $::env(SCAN_NETLIST)
} else {
  read_verilog $design_file
  link_design gunnlod_spb
}
set block [ord::get_db_block]

# Cell classes
# Buffers, delay cells and inverters pass the scan path on, and a lockup
# latch passes it on without a shift cycle of its own.
proc cell_class {master} {
  switch -glob -- $master {
    sg13g2_sdf* { return scan_flop }
    sg13g2_df* { return plain_flop }
    sg13g2_buf_* - sg13g2_dlygate* { return buffer }
    sg13g2_inv_* { return inverter }
    sg13g2_dll* - sg13g2_dlh* { return latch }
    sg13g2_slgcp_* - sg13g2_lgcp_* { return clock_gate }
    default { return other }
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Scan path ends reached from a net: SCD pins of scan flops and scan_out ports,
# each with the number of inversions on the way.
proc scan_loads {net inversions} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_class [[$inst getMaster] getName]] {
      scan_flop {
        if {$pin eq "SCD"} {
          lappend found [list flop $inst $inversions]
        }
      }
      buffer {
        lappend found {*}[scan_loads [pin_net $inst X] $inversions]
      }
      inverter {
        lappend found {*}[scan_loads [pin_net $inst Y] [expr {$inversions + 1}]]
      }
      latch {
        if {$pin eq "D"} {
          lappend found {*}[scan_loads [pin_net $inst Q] $inversions]
        }
      }
    }
  }
  return $found
}

# Clock port of a flop, back through buffers and clock gates
proc clock_source {inst} {
  set net [pin_net $inst CLK]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    switch [cell_class [[$driver getMaster] getName]] {
      buffer { set net [pin_net $driver A] }
      inverter {
        set net [pin_net $driver A]
        incr inversions
      }
      clock_gate { set net [pin_net $driver CLK] }
      default { break }
    }
  }
  return [list none 0]
}

# Flop counts
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  switch [cell_class [[$inst getMaster] getName]] {
    scan_flop { incr scan_flops }
    plain_flop { incr plain_flops }
  }
}

# Chains
set report [open $report_file w]
set chained 0
set faults 0
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set length 0
  set inversions 0
  set clocks {}
  set visited [dict create]
  set first none
  set last none
  set fault ""
  set loads [scan_loads [$scan_in getNet] 0]
  while {$fault eq ""} {
    if {[llength $loads] != 1} {
      set where [expr {$last eq "none" ? "scan_in\[$chain\]" : $last}]
      set fault "[llength $loads] scan loads after $where"
      if {[llength $loads] > 1} {
        set names [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]} }]
        append fault " ([join $names {, }])"
      }
      break
    }
    lassign [lindex $loads 0] kind target inversions
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set fault "reaches $target"
      }
      break
    }
    set name [$target getName]
    if {[dict exists $visited $name]} {
      set fault "loops back to $name"
      break
    }
    dict set visited $name 1
    incr length
    if {$first eq "none"} {
      set first $name
    }
    set last $name
    lassign [clock_source $target] clock clock_inversions
    if {$clock_inversions % 2} {
      set clock "${clock}_inverted"
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set loads [concat [scan_loads [pin_net $target Q] $inversions] \
      [scan_loads [pin_net $target Q_N] [expr {$inversions + 1}]]]
  }
  if {$fault eq "" && [llength $clocks] != 1} {
    set fault "mixes clocks $clocks"
  }
  incr chained $length
  if {$fault eq ""} {
    puts $report "chain $chain clock [lindex $clocks 0] length $length invert [expr {$inversions % 2}] first $first last $last"
  } else {
    puts $report "chain $chain broken after $length flops: $fault"
    incr faults
  }
  incr chain
}
puts $report "flops scan $scan_flops plain $plain_flops chained $chained"
close $report

puts "scan_chains: $chain chains, $faults broken, $chained of $scan_flops scan flops chained, $plain_flops plain flops"
