# Synthesis: yosys -c flow/1_synth.tcl, with BUILD and RTL_FILES from make

yosys -import
source flow/settings/design.tcl
source flow/settings/synth.tcl

set build $::env(BUILD)
file mkdir $build/reports

# Kit views
# SRAMs and the clock-gate cell stay black boxes. Their Liberty is read first
# so that the RTL can instantiate them.
foreach lib $sram_libs(slow) {
  read_liberty -lib $lib
}
read_liberty -lib $stdcell_lib(slow)

# RTL
# LANES may be overridden in an own build only, to measure the cell count.
set overrides {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend overrides -G LANES=$::env(LANES)
}
read_slang --top $design {*}$overrides {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Assertions and prints are for simulation only
chformal -remove
delete {t:$print}

# Register arrays
# Unpacked arrays of registers arrive as memories. Mapped later, their words
# are merged into one wide register named after word 0, and the names no
# longer match the RTL's, so they are mapped to flops here, word by word.
yosys proc
memory_map

# Generic synthesis, flat
# The fine step is spelled out to run its last opt with -keepdc. Without it,
# the top sum bit of each u multiplier (constant after the first operand) is
# replaced by its constant, and the netlist no longer matches the RTL from an
# arbitrary start state.
synth -top $design -flatten -noabc -run begin:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast -keepdc
synth -top $design -flatten -noabc -run check:
select -assert-none {t:$_DLATCH*} {t:$_SR_*}

# Register names
# Each flop is named after the bit that it drives, so equivalence and scan
# scripts find the RTL's registers.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
set dont_use {}
foreach cell $dont_use_synth {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib(slow) {*}$dont_use
opt -purge

# Logic
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -liberty $stdcell_lib(slow) {*}$dont_use -constr $build/abc.constr -D $abc_delay_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# Ties
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Checks and reports
tee -o $build/reports/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib [list $stdcell_lib(slow) {*}$sram_libs(slow)] {
  lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Cell count
# Logic cells leave out buffers, ties and the SRAMs.
set total 0
set logic 0
set file [open $build/reports/synth_stat.txt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+((sg13g2|RM_IHPSG13)_\S+)$} $line -> count cell]} continue
  if {[string match RM_* $cell]} continue
  incr total $count
  if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_tie* $cell]} {
    incr logic $count
  }
}
close $file
set file [open $build/reports/synth_cells.txt w]
puts $file "cells $total"
puts $file "logic_cells $logic"
close $file
puts "cells $total, logic cells $logic"
