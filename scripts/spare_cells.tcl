# Spare gates for metal-only ECOs, in groups at a regular pitch over the placed logic
# Sourced after share_ties.tcl, which destroys every tie cell and stops on a dont_touch one (ODB-0362).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {int(round($spare_pitch * $dbu))}]
set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
set rows [expr {([$core dy] + $pitch - 1) / $pitch}]
set x0 [expr {[$core xMin] - ($columns * $pitch - [$core dx]) / 2}]
set y0 [expr {[$core yMin] - ($rows * $pitch - [$core dy]) / 2}]

# Group masters and width
set tie_master [[ord::get_db] findMaster $spare_tie]
set masters {}
set inputs 0
set group_width 0
foreach name $spare_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  lappend masters $master
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  incr group_width [$master getWidth]
}
set ties_per_group [expr {($inputs + $tie_max_loads - 1) / $tie_max_loads}]
incr group_width [expr {$ties_per_group * [$tie_master getWidth]}]

# Cell area, centroid and units of each tile
set tiles [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {($x - $x0) / $pitch}]
  set row [expr {($y - $y0) / $pitch}]
  if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $tiles "$column $row"]} {
    dict set tiles "$column $row" {count 0 area 0.0 x 0.0 y 0.0 units {}}
  }
  dict update tiles "$column $row" tile {
    dict incr tile count
    dict set tile area [expr {[dict get $tile area] + $area}]
    dict set tile x [expr {[dict get $tile x] + $x}]
    dict set tile y [expr {[dict get $tile y] + $y}]
    set parts [split [$inst getName] .]
    if {[llength $parts] > 1} {
      dict set tile units [lindex $parts 0] 1
    }
  }
}

# Rows, and the density bands beyond the pin-edge keep-outs
set row_boxes {}
foreach row_object [$block getRows] {
  lappend row_boxes [list [$row_object getBBox] [$row_object getOrient] [$row_object getSpacing]]
}
set bands [lmap blockage [$block getBlockages] {$blockage getBBox}]

proc overlaps {box x_low y_low x_high y_high} {
  expr {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low}
}

proc row_area {x_low y_low x_high y_high} {
  set area 0.0
  foreach item $::row_boxes {
    set box [lindex $item 0]
    if {![overlaps $box $x_low $y_low $x_high $y_high]} continue
    set width [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
    set height [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
    set area [expr {$area + double($width) * $height}]
  }
  return $area
}

# Nearest row slot for a group centred near (x, y), within limit on each axis
proc group_slot {x y limit} {
  set best {}
  set best_distance $limit
  foreach item $::row_boxes {
    lassign $item box orient site
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance >= $best_distance} continue
    set left [expr {[$box xMin] + (($x - $::group_width / 2 - [$box xMin]) / $site) * $site}]
    set right [expr {$left + $::group_width}]
    if {$left < [$box xMin] || $right > [$box xMax] || abs($left - ($x - $::group_width / 2)) > $limit} continue
    set blocked 0
    foreach band $::bands {
      if {[overlaps $band $left [$box yMin] $right [$box yMax]]} {
        set blocked 1
      }
    }
    if {$blocked} continue
    set best [list $left [$box yMin] $orient]
    set best_distance $distance
  }
  return $best
}

# Groups
set groups {}
set spare_insts {}
set spare_area 0.0
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign $key column row
  set tile [dict get $tiles $key]
  set x_low [expr {$x0 + $column * $pitch}]
  set y_low [expr {$y0 + $row * $pitch}]
  set free [row_area $x_low $y_low [expr {$x_low + $pitch}] [expr {$y_low + $pitch}]]
  if {$free <= 0 || [dict get $tile area] < $spare_min_density * $free} continue

  # The tile centre is taken where it has a free row, else the centroid of the tile's cells.
  set slot [group_slot [expr {$x_low + $pitch / 2}] [expr {$y_low + $pitch / 2}] [expr {$pitch / 4}]]
  if {$slot eq ""} {
    set count [dict get $tile count]
    set slot [group_slot [expr {int([dict get $tile x] / $count)}] [expr {int([dict get $tile y] / $count)}] [expr {$pitch / 4}]]
  }
  if {$slot eq ""} {
    puts "spare_cells: no free row in tile $column $row"
    continue
  }
  lassign $slot x y orient
  set group [format "x%02d_y%02d" $column $row]
  lappend groups $group

  set ties {}
  set loads 0
  set tie_index 0
  foreach master [concat $masters [lrepeat $ties_per_group $tie_master]] {
    if {$master eq $tie_master} {
      set inst [odb::dbInst_create $block $master "spare_${group}_tie_$tie_index"]
      [$inst findITerm L_LO] connect [lindex $ties $tie_index]
      incr tie_index
    } else {
      set inst [odb::dbInst_create $block $master "spare_${group}_[string range [$master getName] 7 end]"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {$loads % $tie_max_loads == 0} {
          lappend ties [odb::dbNet_create $block "spare_${group}_tie_net_[llength $ties]"]
        }
        [$inst findITerm [$mterm getName]] connect [lindex $ties end]
        incr loads
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend spare_insts $inst
  }
}

# Units under the groups
set unit_groups [dict create]
foreach key [dict keys $tiles] {
  foreach unit [dict keys [dict get $tiles $key units]] {
    dict incr unit_groups $unit 0
  }
}
foreach group $groups {
  scan $group "x%d_y%d" column row
  foreach unit [dict keys [dict get $tiles "$column $row" units]] {
    dict incr unit_groups $unit
  }
}
set bare {}
dict for {unit count} $unit_groups {
  if {$count == 0} {
    lappend bare $unit
  }
}
if {[llength $groups] == 0 || [llength $bare] > 0} {
  error "spare_cells: no spare group over [expr {[llength $groups] ? $bare : {the logic}}]"
}

# Supplies, then dont_touch
# The supply pins are joined first, because odb refuses a new connection on a dont_touch instance (ODB-0369).
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}

# The group list stays in the database, so the final report can tell a lost spare.
odb::dbStringProperty_create $block spare_groups $groups
puts [format "spare_cells: %d groups of %d gates and %d ties, %d cells, %.0f um2, %.2f%% of the cell area" \
  [llength $groups] [llength $masters] $ties_per_group [llength $spare_insts] $spare_area \
  [expr {100.0 * $spare_area * $dbu * $dbu / $cell_area}]]
puts "spare_cells: groups by unit: [lsort -stride 2 $unit_groups]"
