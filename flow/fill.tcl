# Metal fill, for the fill stage and for the trial fill that the ECO rounds time

# Metal1 to TopMetal1 fill, off the SRAMs
# The macros bring their own density, and their layouts are the kit's, so every fill
# shape that reaches into an SRAM, or within a micron of one, is removed again.
proc metal_fill {rules} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  density_fill -rules $rules

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set margin $dbu
  set removed 0
  set kept 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    set inside 0
    foreach box $macros {
      if {[$rect xMax] + $margin > [$box xMin] && [$rect xMin] - $margin < [$box xMax] &&
          [$rect yMax] + $margin > [$box yMin] && [$rect yMin] - $margin < [$box yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      odb::dbFill_destroy $fill
      incr removed
    } else {
      incr kept
    }
  }
  puts "fill shapes: $kept kept, $removed removed over the SRAMs"
  if {$kept == 0} {
    error "fill: no fill shape left"
  }
}

# OpenRCX leaves fill shapes out of extraction. Drawn again as VSS wires they are
# extracted, but as grounded metal, which overstates the coupling of floating fill.
proc ground_fill {} {
  set block [ord::get_db_block]
  set fills [$block getFills]
  if {[llength $fills] == 0} {
    error "fill: no fill to ground"
  }
  set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
  }
  return [llength $fills]
}
