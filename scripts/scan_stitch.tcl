# Scan stitching by location, after global placement
# Chains 0 to 15 take the flops of clk in vertical slices from west to east,
# and chain 16 takes the flops of pclk. Each chain climbs the west half of
# its slice and comes down the east half, so that it starts and ends near its
# pins on the south edge.

set block [ord::get_db_block]

source scripts/scan_trace.tcl

# Flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flop_masters} continue
  set port [clock_port $inst]
  if {![dict exists $flops $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', not clk or pclk"
  }
  dict lappend flops $port $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of one chain: up the west half, down the east half
proc chain_order {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# Chain end: the last flop must be neither a synchronizer's first stage nor a
# flop that already drives a port.
proc fit_chain_end {order domain} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set q [[$inst findITerm Q] getNet]
    if {[sync_first_stage $inst $domain]} continue
    if {$q ne "NULL" && [llength [$q getBTerms]] > 0} continue
    return [concat [lreplace $order $index $index] [list $inst]]
  }
  error "scan_stitch: no flop can end the chain"
}

proc stitch {order chain} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: chain $chain has no scan_in or scan_out port"
  }
  set previous [$scan_in getNet]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is stitched already"
    }
    $scan_data connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $q connect $previous
    }
  }

  # The RTL ties scan_out low. The port moves to the last flop, and the tie
  # goes once it drives nothing.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set loads [llength [$tied getBTerms]]
  set drivers {}
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
}

# Chains on clk
set clk_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk] { list $inst [lindex [centre $inst] 0] }]]
set clk_count [llength $clk_flops]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$clk_count * $chain / $scan_chains_clk}]
  set last [expr {$clk_count * ($chain + 1) / $scan_chains_clk - 1}]
  set order [chain_order [lmap entry [lrange $clk_flops $first $last] { lindex $entry 0 }]]
  set order [fit_chain_end $order clk]
  stitch $order $chain
  puts "scan_stitch: chain $chain on clk, [llength $order] flops, ends on [[lindex $order end] getName]"
}

# Chain on pclk
set order [fit_chain_end [chain_order [dict get $flops pclk]] pclk]
stitch $order $scan_chains_clk
puts "scan_stitch: chain $scan_chains_clk on pclk, [llength $order] flops, ends on [[lindex $order end] getName]"

foreach domain {clk pclk} {
  foreach inst [dict get $flops $domain] {
    if {[sync_first_stage $inst $domain]} {
      puts "scan_stitch: synchronizer first stage [$inst getName] ($domain)"
    }
  }
}
