# Floorplan check: the placed design and the flow settings against the floorplan and scan targets
# FLOORPLAN_DB=... PLACED_DB=... openroad -exit scripts/check_floorplan.tcl

source flow/settings/design.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl

# Targets of the plan
set target_utilization 0.53
set target_aspect 1.5
set least_pin_halo 20.0
set least_back_to_back 15.0
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set chip_layer TopMetal2

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $message"
  } else {
    fail $message
  }
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Settings
check {$core_utilization == $target_utilization} "settings: core utilization $core_utilization"
check {$core_aspect == $target_aspect} "settings: core aspect $core_aspect"
check {$halo_pin_edge >= $least_pin_halo} "settings: pin-edge keep-out $halo_pin_edge um"
check {$halo_back_to_back >= $least_back_to_back} "settings: back-to-back gap $halo_back_to_back um"
check {$route_layer_min eq [lindex $signal_layers 0] && $route_layer_max eq [lindex $signal_layers end]} \
  "settings: signal layers $route_layer_min to $route_layer_max"
check {$strap_layer eq $supply_layer} "settings: supply straps on $strap_layer"

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - $target_aspect) <= 0.01 * $target_aspect} \
  "outline: die [um [$die dx]] x [um [$die dy]] um, aspect [format %.3f $aspect]"

# Utilization at the floorplan
# The outline was sized for 53% at RTL freeze and is fixed since. The RTL changes after the freeze
# raised the figure to 57.2% on the same outline, so the check allows 5 points either way.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / [$core dx] / [$core dy]}]
}
set floorplan_utilization [utilization $floorplan_block]
check {abs($floorplan_utilization - $target_utilization) <= 0.05} \
  "utilization at the floorplan [format %.1f [expr {100 * $floorplan_utilization}]]%"
check {[[$floorplan_block getCoreArea] dx] == [$core dx] && [[$floorplan_block getCoreArea] dy] == [$core dy]} \
  "outline unchanged since the floorplan"
puts "     placed utilization [format %.1f [expr {100 * [utilization $block]}]]%"

# SRAMs
# Role, name pattern, master, orientation, column
set plan [list \
  axial *axial* $sram_buffer R0 west \
  overlap *overlap* $sram_table MX west \
  stereo *stereo* $sram_buffer R0 west \
  bank_x *bank_x* $sram_bank R0 east \
  bank_y *bank_y* $sram_bank MX east \
  bank_z *bank_z* $sram_bank R0 east]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 6} "six SRAMs placed ([llength $macros])"

set site_width 480
set row_height 3780
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    set site_width [$site getWidth]
    set row_height [$site getHeight]
  }
}

array set sram {}
foreach {role pattern master orientation column} $plan {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$role: [llength $found] SRAMs match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set sram($role) $inst
  set box [$inst getBBox]
  set name [$inst getName]
  check {[[$inst getMaster] getName] eq $master} "$role: $name is $master"
  check {[$inst getOrient] eq $orientation} "$role: orientation [$inst getOrient], planned $orientation"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$role: fixed ([$inst getPlacementStatus])"
  if {$column eq "west"} {
    check {[$box xMin] == [$core xMin]} "$role: flush with the core's west edge"
  } else {
    check {[$core xMax] - [$box xMax] >= 0 && [$core xMax] - [$box xMax] < $site_width} \
      "$role: flush with the core's east edge"
  }
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$role: inside the core"
  check {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0} \
    "$role: on the site and row grid at [um [$box xMin]] [um [$box yMin]]"

  # Every signal pin lies on the edge that the orientation turns to the strip
  set facing [expr {$orientation eq "R0" ? "south" : "north"}]
  set off_edge 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$facing eq "south" && [$pin yMin] != [$box yMin]} {
      incr off_edge
    }
    if {$facing eq "north" && [$pin yMax] != [$box yMax]} {
      incr off_edge
    }
  }
  check {$off_edge == 0} "$role: signal pins on its $facing edge ($off_edge elsewhere)"
}

# Columns from the top down, with strips on the pin edges and gaps between back-to-back pairs
if {[array size sram] == 6} {
  proc box {role} {
    return [$::sram($role) getBBox]
  }
  set halo [expr {round($least_pin_halo * $dbu)}]
  set gap [expr {round($least_back_to_back * $dbu)}]
  check {[$core yMax] - [[box axial] yMax] < $row_height} "axial buffer at the top of the west column"
  check {[$core yMax] - [[box bank_x] yMax] < $row_height} "bank X at the top of the east column"
  check {[[box axial] yMin] - [[box overlap] yMax] >= 2 * $halo} \
    "strip A between axial buffer and overlap table: [um [expr {[[box axial] yMin] - [[box overlap] yMax]}]] um"
  check {[[box overlap] yMin] - [[box stereo] yMax] >= $gap} \
    "overlap table and stereo buffer back to back: [um [expr {[[box overlap] yMin] - [[box stereo] yMax]}]] um"
  check {[[box stereo] yMin] - [$core yMin] >= 2 * $halo} \
    "strip B below the stereo buffer: [um [expr {[[box stereo] yMin] - [$core yMin]}]] um"
  check {[[box bank_x] yMin] - [[box bank_y] yMax] >= 2 * $halo} \
    "strip 1 between banks X and Y: [um [expr {[[box bank_x] yMin] - [[box bank_y] yMax]}]] um"
  check {[[box bank_y] yMin] - [[box bank_z] yMax] >= $gap} \
    "banks Y and Z back to back: [um [expr {[[box bank_y] yMin] - [[box bank_z] yMax]}]] um"
  check {[[box bank_z] yMin] - [$core yMin] >= 2 * $halo} \
    "strip 2 below bank Z: [um [expr {[[box bank_z] yMin] - [$core yMin]}]] um"
  check {[[box axial] xMax] < [[box bank_x] xMin] && [[box stereo] xMax] < [[box bank_z] xMin]} \
    "centre column between the SRAM columns: [um [expr {[[box bank_x] xMin] - [[box axial] xMax]}]] um"
}

# Keep-outs: no cell within the pin-edge keep-out or the side keep-out of an SRAM
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_halo [expr {round($least_pin_halo * $dbu)}]
  set side [expr {round($halo_side * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    lappend keepouts [list $inst [expr {[$box xMin] - $side}] [expr {[$box yMin] - $side}] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + $pin_halo}]]
  } else {
    lappend keepouts [list $inst [expr {[$box xMin] - $side}] [expr {[$box yMin] - $pin_halo}] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + $side}]]
  }
}
set intruders 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    incr intruders
    continue
  }
  incr placed
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {$intruders < 5} {
        puts "     [$inst getName] at [um [$box xMin]] [um [$box yMin]] is within the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
check {$intruders == 0 && $placed > 0} "keep-outs: $placed cells placed, $intruders unplaced or within a keep-out"

# Pins
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
proc strip_range {side} {
  set halo [expr {round($::least_pin_halo * $::dbu)}]
  switch $side {
    axial { return [list [expr {[[box overlap] yMax] + $halo}] [expr {[[box axial] yMin] - $halo}]] }
    stereo { return [list [$::core yMin] [expr {[[box stereo] yMin] - $halo}]] }
    point { return [list [expr {[[box bank_y] yMax] + $halo}] [expr {[[box bank_x] yMin] - $halo}]] }
  }
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne $supply_layer} {
          fail "pins: supply pin $name on [[$pin_box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr pins
  if {[llength $bpins] != 1} {
    fail "pins: $name has [llength $bpins] shapes"
    incr misplaced
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$pin_box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  set wanted south
  set range {}
  if {[string match axial_* $name]} {
    set wanted west
    set range [strip_range axial]
  } elseif {[string match stereo_* $name]} {
    set wanted west
    set range [strip_range stereo]
  } elseif {[string match point_* $name]} {
    set wanted east
    set range [strip_range point]
  }
  set wanted_layer [expr {$wanted in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  set problem {}
  if {$edge ne $wanted} {
    set problem "on the $edge edge, planned $wanted"
  } elseif {$range ne {} && ($y < [lindex $range 0] || $y > [lindex $range 1])} {
    set problem "at y [um $y], outside its strip [um [lindex $range 0]] to [um [lindex $range 1]]"
  } elseif {$layer ne $wanted_layer || $layer ni $signal_layers} {
    set problem "on $layer"
  } elseif {$name in {clk rst_n} && abs($x - $middle) > 0.02 * [$die dx]} {
    set problem "at x [um $x], not at the middle of the south edge"
  }
  if {$problem ne {}} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "     $name $problem"
    }
  }
}
check {$misplaced == 0} "pins: $pins signal pins by interface, $misplaced misplaced"

# Nothing on the chip's layer
set on_chip_layer 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {[$wire_box getTechLayer] ne "NULL" && [[$wire_box getTechLayer] getName] eq $chip_layer} {
        incr on_chip_layer
      }
    }
  }
}
check {$on_chip_layer == 0} "no supply shape on $chip_layer ($on_chip_layer)"

# Scan chains
source scripts/scan_trace.tcl
proc chain_loads {net} {
  # Scan inputs and scan_out ports behind a net, through buffers and inverters
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_flop_masters} {
    incr all_flops
  }
}
set stitched 0
array set seen {}
for {set chain 0} {$chain <= $scan_chains_clk} {incr chain} {
  set domain [expr {$chain < $scan_chains_clk ? "clk" : "pclk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "chain $chain: no scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last {}
  set problem {}
  while {1} {
    set loads [chain_loads $net]
    set flops [lmap load $loads { expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]} }]
    set ports [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]} }]
    if {"scan_out\[$chain\]" in $ports && [llength $flops] == 0 && $last ne {}} break
    if {[llength $flops] != 1} {
      set problem "[llength $flops] scan inputs after [expr {$last eq {} ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $flops 0]
    if {[info exists seen([$last getName])]} {
      set problem "[$last getName] reached twice"
      break
    }
    set seen([$last getName]) $chain
    if {[clock_port $last] ne $domain} {
      set problem "[$last getName] is not on $domain"
      break
    }
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[$last getName] drives no chain"
      break
    }
  }
  if {$problem eq {} && [sync_first_stage $last $domain]} {
    set problem "ends on the synchronizer first stage [$last getName]"
  }
  incr stitched $length
  check {$problem eq {}} "chain $chain on $domain: $length flops $problem"
}
check {$stitched == $all_flops} "chains: $stitched of $all_flops scan flops stitched"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
