# Floorplan: scan flops, outline, tracks, SRAMs, keep-outs and pins

source flow/load.tcl
source flow/settings/floorplan.tcl

read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Replaced before the power grid exists, since the cells' sizes set the core.
source scripts/scan_replace.tcl

# Outline
# Each tie cell is counted once for each of its loads, since every load
# gets a tie of its own below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    set loads 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
    }
    set area [expr {$area * max($loads, 1)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Whole sites across and whole rows up, with the core's origin on both
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin_x [expr {int(ceil($core_margin * $dbu / $site_width)) * $site_width}]
set margin_y [expr {int(ceil($core_margin * $dbu / $row_height)) * $row_height}]

# The die, not the core, takes the aspect ratio. The core height h then
# solves (aspect (h + 2 my) - 2 mx) h = area.
if {$core_width eq ""} {
  set area [expr {($cell_area + $macro_area) / $core_utilization * $dbu * $dbu}]
  set b [expr {$core_aspect * 2 * $margin_y - 2 * $margin_x}]
  set core_dy [expr {(-$b + sqrt($b * $b + 4 * $core_aspect * $area)) / (2 * $core_aspect)}]
  set core_dx [expr {$core_aspect * ($core_dy + 2 * $margin_y) - 2 * $margin_x}]
} else {
  set core_dx [expr {$core_width * $dbu}]
  set core_dy [expr {$core_height * $dbu}]
}
set core_dx [expr {int(round($core_dx / $site_width)) * $site_width}]
set core_dy [expr {int(round($core_dy / $row_height)) * $row_height}]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [um [expr {$core_dx + 2 * $margin_x}]] [um [expr {$core_dy + 2 * $margin_y}]]] \
  -core_area [list [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_dx}]] [um [expr {$margin_y + $core_dy}]]]
puts "floorplan: cells [format %.0f $cell_area] um2, SRAMs [format %.0f $macro_area] um2,\
  core [um $core_dx] x [um $core_dy] um,\
  utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_dx / $core_dy}]]%"

# Tracks
# The cells' pins sit on a 0.48 by 0.42 grid from the row origin, which the
# platform's usual tracks miss. Metal1 to Metal5 get that grid in both
# directions from the die origin, and the core's origin lies on it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# SRAMs
# Each SRAM has its signal pins along its bottom edge. R0 faces them south and
# MX north, so that every pin edge faces a logic strip.
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $pattern"
  }
  return [lindex $found 0]
}
proc place_sram {inst x y orientation} {
  global row_height site_width margin_x margin_y
  # Snap to whole sites and rows, so that the rows beside the SRAM stay whole
  set x [expr {$margin_x + int(floor(double($x - $margin_x) / $site_width)) * $site_width}]
  set y [expr {$margin_y + int(floor(double($y - $margin_y) / $row_height)) * $row_height}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $y
}

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_dx}]
set core_top [expr {$margin_y + $core_dy}]
set back_gap [expr {int(round($halo_back_to_back * $dbu))}]

# West column: axial buffer, strip A, overlap table, stereo buffer, strip B
set axial [find_sram *axial*]
set overlap [find_sram *overlap*]
set stereo [find_sram *stereo*]
set buffer_height [[$axial getMaster] getHeight]
set table_height [[$overlap getMaster] getHeight]
set west_free [expr {$core_dy - 2 * $buffer_height - $table_height - $back_gap}]
set strip_a [expr {int($west_free * $west_strip_a_share)}]
set axial_y [place_sram $axial $core_left [expr {$core_top - $buffer_height}] R0]
set overlap_y [place_sram $overlap $core_left [expr {$axial_y - $strip_a - $table_height}] MX]
set stereo_y [place_sram $stereo $core_left [expr {$overlap_y - $back_gap - $buffer_height}] R0]

# East column: bank X, strip 1, bank Y, bank Z, strip 2
set bank_x [find_sram *bank_x*]
set bank_y [find_sram *bank_y*]
set bank_z [find_sram *bank_z*]
set bank_width [[$bank_x getMaster] getWidth]
set bank_height [[$bank_x getMaster] getHeight]
set east_free [expr {$core_dy - 3 * $bank_height - $back_gap}]
set strip_1 [expr {int($east_free * $east_strip_1_share)}]
set east_x [expr {$core_right - $bank_width}]
set bank_x_y [place_sram $bank_x $east_x [expr {$core_top - $bank_height}] R0]
set bank_y_y [place_sram $bank_y $east_x [expr {$bank_x_y - $strip_1 - $bank_height}] MX]
set bank_z_y [place_sram $bank_z $east_x [expr {$bank_y_y - $back_gap - $bank_height}] R0]
foreach inst [list $axial $overlap $stereo $bank_x $bank_y $bank_z] {
  set box [$inst getBBox]
  puts "floorplan: [$inst getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
}

# Keep-outs
# No rows within the pin-edge keep-out of any SRAM edge, which also clears
# the channels between back-to-back pairs.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_edge

# Pin bands
# Beyond each pin-edge keep-out the cell density is limited, so that the
# SRAM pins can escape through the first rows.
set halo [expr {int(round($halo_pin_edge * $dbu))}]
set band [expr {int(round($pin_band * $dbu))}]
foreach inst [list $axial $overlap $stereo $bank_x $bank_y $bank_z] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_top [expr {[$box yMin] - $halo}]
    set band_bottom [expr {max($band_top - $band, $core_bottom)}]
  } else {
    set band_bottom [expr {[$box yMax] + $halo}]
    set band_top [expr {min($band_bottom + $band, $core_top)}]
  }
  if {$band_top <= $band_bottom} continue
  set blockage [odb::dbBlockage_create $block [$box xMin] $band_bottom [$box xMax] $band_top]
  $blockage setMaxDensity $pin_band_density
}

# Ties
# Each constant input gets its own tie cell.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib_cell [lindex [get_lib_cells [lindex [split $tie /] 0]] 0]
  repair_tie_fanout [get_name [get_property $lib_cell library]]/$tie
}

# Pins
# Streams enter on the west edge beside the strip that takes them, points
# leave on the east edge of strip 1, and the rest is on the south edge with
# clk and rst_n at its middle.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set axial_ports [port_names {axial_*}]
set stereo_ports [port_names {stereo_*}]
set point_ports [port_names {point_*}]
set south_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni [concat $axial_ports $stereo_ports $point_ports]} {
    lappend south_ports $name
  }
}

set strip_a_low [um [expr {$overlap_y + $table_height + $halo}]]
set strip_a_high [um [expr {$axial_y - $halo}]]
set strip_b_low [um [expr {$core_bottom + $halo}]]
set strip_b_high [um [expr {$stereo_y - $halo}]]
set strip_1_low [um [expr {$bank_y_y + $bank_height + $halo}]]
set strip_1_high [um [expr {$bank_x_y - $halo}]]
set_io_pin_constraint -pin_names $axial_ports -region left:$strip_a_low-$strip_a_high
set_io_pin_constraint -pin_names $stereo_ports -region left:$strip_b_low-$strip_b_high
set_io_pin_constraint -pin_names $point_ports -region right:$strip_1_low-$strip_1_high
set_io_pin_constraint -pin_names $south_ports -region bottom:*

proc place_south_pin {name x} {
  global pin_layer_vertical
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [um $x] 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary
}
set middle [expr {$margin_x + $core_dx / 2}]
set pin_pitch [expr {8 * $site_width}]
place_south_pin clk [expr {$middle - $pin_pitch}]
place_south_pin rst_n [expr {$middle + $pin_pitch}]

# Scan pins
# Chain k is stitched through the k-th slice of clk flops from the west,
# climbing its west half and coming down its east half, so its pins sit
# below that slice. The pclk chain's pins sit beside rst_n.
set slice [expr {$core_dx / $scan_chains_clk}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set x [expr {$margin_x + $chain * $slice}]
  place_south_pin "scan_in\[$chain\]" [expr {$x + $slice / 4}]
  place_south_pin "scan_out\[$chain\]" [expr {$x + 3 * $slice / 4}]
}
place_south_pin "scan_in\[$scan_chains_clk\]" [expr {$middle + 3 * $pin_pitch}]
place_south_pin "scan_out\[$scan_chains_clk\]" [expr {$middle + 4 * $pin_pitch}]

# The other pins follow a quick placement of the cells, which is then undone
global_placement -skip_io
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

write_db $build/2_floorplan.odb
