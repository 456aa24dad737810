# A buffer for each SRAM on nets that reach several SRAMs
#
# The BIST port's registers drive the same pins on all six macros. The
# electrical repair then builds one tree for each such net, and one buffer may
# serve the two macros of a back-to-back pair, whose pin edges face away from
# each other, so its wire runs round a macro (run 11: B_BIST_BM[16] of the
# stereo SRAM at 2.24 ns of slew against 0.595). Here every macro on such a
# net gets a buffer of its own, placed at its pin edge beyond the keep-out,
# and the repair that follows drives only those buffers.
#
# Needs: a placed design with the timer loaded, halo_pin_edge from the
# floorplan settings, sram_pin_buffer and sram_pin_buffer_offset from the
# placement settings. Sets ::sram_pin_buffer_count.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Input pins of the macros, by net and macro; clock pins are the tree's
set loads [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    dict lappend loads [$net getName] [list [$inst getName] $iterm]
  }
}

set ::sram_pin_buffer_count 0
set halo [expr {round($halo_pin_edge * $dbu)}]
set offset [expr {round($sram_pin_buffer_offset * $dbu)}]
foreach net_name [lsort [dict keys $loads]] {
  set by_macro [dict create]
  foreach load [dict get $loads $net_name] {
    lassign $load inst_name iterm
    dict lappend by_macro $inst_name $iterm
  }
  if {[dict size $by_macro] < 2} {
    continue
  }
  dict for {inst_name iterms} $by_macro {
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set pins {}
    set xs 0
    set ys 0
    foreach iterm $iterms {
      set pin_box [$iterm getBBox]
      set xs [expr {$xs + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set ys [expr {$ys + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set pin_name "$inst_name/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        error "sram_pin_buffers: the timer has no pin $pin_name"
      }
      lappend pins $pin
    }
    set x [expr {$xs / [llength $iterms]}]
    set y [expr {$ys / [llength $iterms]}]
    # Out of the pin edge, past the keep-out
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo - $offset}]
    } else {
      set y [expr {[$box yMax] + $halo + $offset}]
    }
    set n $::sram_pin_buffer_count
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_pin_buf_$n -net_name sram_pin_net_$n
    incr ::sram_pin_buffer_count
  }
}
puts "sram_pin_buffers: $::sram_pin_buffer_count buffers at the pin edges of the SRAMs"
