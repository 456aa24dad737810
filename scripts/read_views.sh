#!/usr/bin/env bash
# Reads each hand-off view once into a fresh tool session and keeps the lines
# of each read for the release record:
#   LEF and Liberty into OpenROAD, Liberty, netlists, SPEF and SDC into
#   OpenSTA (which has no LEF reader), and the GDS into KLayout.
# Usage: scripts/read_views.sh [VIEWS] [RECORD]
#   VIEWS   folder of `make views` (default build/views)
#   RECORD  file written with the read lines (default VIEWS/read_record.txt)
# Each session's whole log is kept beside the record in VIEWS/reads/. The
# script stops with an error when a tool exits non-zero, a log holds an
# error line, or a read does not find what the view must hold: the block's
# cell in the LEF and in both Liberty files, its two clocks, the die's size
# in the LEF and the GDS, and no TopMetal2 shape in either.
set -euo pipefail

views=${1:-build/views}
record=${2:-$views/read_record.txt}
design=gunnlod_spb
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
reads=$views/reads
rm -rf "$reads"
mkdir -p "$reads"
for view in .gds .lef .v _power.v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc; do
  [ -s "$views/$design$view" ] || { echo "read_views: $views/$design$view is missing" >&2; exit 1; }
done
srams="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"

# A session's log must end with its own last line and hold no error
session() {
  local name=$1; shift
  if ! "$@" > "$reads/$name.log" 2>&1; then
    tail -20 "$reads/$name.log" >&2
    echo "read_views: $name exited non-zero" >&2; exit 1
  fi
  if grep -n -E '^(\[)?ERROR|^Error|Traceback' "$reads/$name.log" >&2; then
    echo "read_views: $name logged an error" >&2; exit 1
  fi
  grep -q "^READ_END $name$" "$reads/$name.log" || { echo "read_views: $name did not finish its reads" >&2; exit 1; }
}

# OpenROAD: the abstract with the kit's technology and cell LEFs, and the
# block's Liberty at both corners
cat > "$reads/openroad.tcl" <<TCL
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $views/$design.lef
read_liberty $views/${design}_slow.lib
read_liberty $views/${design}_fast.lib
set master [[ord::get_db] findMaster $design]
if {\$master eq "NULL"} { error "LEF: no macro $design" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "READ LEF macro %s class %s size %.3f x %.3f um origin %.3f %.3f" $design [\$master getType] \
  [expr {double([\$master getWidth]) / \$dbu}] [expr {double([\$master getHeight]) / \$dbu}] \
  [expr {double([lindex [\$master getOrigin] 0]) / \$dbu}] [expr {double([lindex [\$master getOrigin] 1]) / \$dbu}]]
set signal 0; set supply 0; array set pin_layers {}
foreach term [\$master getMTerms] {
  if {[\$term getSigType] in {POWER GROUND}} { incr supply } else { incr signal }
  foreach mpin [\$term getMPins] {
    foreach box [\$mpin getGeometry] { set pin_layers([[\$box getTechLayer] getName]) 1 }
  }
}
puts "READ LEF pins \$signal signal \$supply supply, on layers [lsort [array names pin_layers]]"
set obs {}
foreach box [\$master getObstructions] { lappend obs [[\$box getTechLayer] getName] }
puts "READ LEF obstructions on [lsort -unique \$obs]"
set top2 0
foreach term [\$master getMTerms] { foreach mpin [\$term getMPins] { foreach box [\$mpin getGeometry] {
  if {[[\$box getTechLayer] getName] eq "TopMetal2"} { incr top2 } } } }
foreach box [\$master getObstructions] { if {[[\$box getTechLayer] getName] eq "TopMetal2"} { incr top2 } }
puts "READ LEF TopMetal2 shapes \$top2"
if {\$top2 != 0} { error "LEF: \$top2 shapes on TopMetal2" }
foreach corner {slow fast} {
  set cells [get_lib_cells ${design}_\$corner/$design]
  if {[llength \$cells] != 1} { error "Liberty \$corner: no cell $design" }
  puts "READ Liberty \$corner cell [get_full_name \$cells] pins [llength [get_lib_pins ${design}_\$corner/$design/*]] area [get_property \$cells area]"
}
puts "READ_END openroad"
TCL
session openroad openroad -exit -no_init -threads 1 "$reads/openroad.tcl"

# Leakage, which write_timing_model leaves out and the views stage adds
for corner in slow fast; do
  leakage=$(sed -n 's/^ *cell_leakage_power : \([0-9.eE+-]*\);$/\1/p' "$views/${design}_$corner.lib")
  if [ "$(printf '%s\n' "$leakage" | grep -c .)" != 1 ]; then
    echo "read_views: ${design}_$corner.lib has no single cell_leakage_power" >&2; exit 1
  fi
  echo "READ Liberty $corner cell_leakage_power $leakage pW" >> "$reads/openroad.log"
done

# OpenSTA: each corner in a session of its own, with the kit's Liberty, the
# netlist, that corner's SPEF and the functional mode's SDC
for corner in slow fast; do
  case $corner in
    slow) cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; suffix=slow_1p08V_125C ;;
    fast) cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib; suffix=fast_1p32V_m55C ;;
  esac
  {
    echo "read_liberty $views/${design}_$corner.lib"
    echo "set cell [get_lib_cells ${design}_$corner/$design]"
    echo "if {[llength \$cell] != 1} { error \"Liberty $corner: no cell $design\" }"
    echo "set clocks {}"
    echo "foreach pin [get_lib_pins ${design}_$corner/$design/*] { if {[get_property \$pin is_register_clock] || [get_property \$pin is_clock]} { lappend clocks [get_property \$pin name] } }"
    echo "puts \"READ Liberty $corner cell $design pins [llength [get_lib_pins ${design}_$corner/$design/*]] clock pins [lsort \$clocks]\""
    echo "foreach clock {clk pclk} { if {[lsearch \$clocks \$clock] < 0} { error \"Liberty $corner: \$clock is not a clock pin\" } }"
    echo "read_liberty $cells"
    for sram in $srams; do echo "read_liberty $kit/sg13g2_sram/lib/${sram}_$suffix.lib"; done
    echo "read_verilog $views/$design.v"
    echo "link_design $design"
    echo "puts \"READ netlist $design.v instances [llength [get_cells *]] ports [llength [get_ports *]] nets [llength [get_nets *]]\""
    echo "read_spef $views/${design}_$corner.spef"
    echo "report_parasitic_annotation"
    echo "puts \"READ_END spef\""
    echo "read_sdc $views/${design}_func.sdc"
    echo "set names {}; foreach clock [all_clocks] { lappend names [get_name \$clock] }"
    echo "puts \"READ SDC func clocks [lsort \$names]\""
    echo "report_checks -path_delay max -format summary"
    echo "report_checks -path_delay min -format summary"
    echo "puts \"READ_END sta_$corner\""
  } > "$reads/sta_$corner.tcl"
  session sta_$corner sta -no_init -no_splash -exit "$reads/sta_$corner.tcl"
  # The SPEF must name only the netlist's instances and nets, and every net
  # with parasitics must be annotated from its driver to each load. A driver
  # without any parasitics is an output left open or an unread input, and is
  # listed in the record.
  misses=$(grep -c 'spef line [0-9]*, .* not found' "$reads/sta_$corner.log" || true)
  partial=$(sed -n 's/^Found \([0-9]*\) partially unannotated drivers.*/\1/p' "$reads/sta_$corner.log")
  if [ "$misses" != 0 ] || [ "${partial:-0}" != 0 ]; then
    echo "read_views: $corner SPEF: $misses names not in the netlist, ${partial:-0} partly annotated drivers" >&2; exit 1
  fi
done

# OpenSTA: the netlist with supply pins and the shift mode's SDC
{
  echo "read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  for sram in $srams; do echo "read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"; done
  echo "read_verilog $views/${design}_power.v"
  echo "link_design $design"
  echo "puts \"READ netlist ${design}_power.v instances [llength [get_cells *]] ports [llength [get_ports *]]\""
  echo "read_sdc $views/${design}_shift.sdc"
  echo "set names {}; foreach clock [all_clocks] { lappend names [get_name \$clock] }"
  echo "puts \"READ SDC shift clocks [lsort \$names]\""
  echo "puts \"READ_END sta_power\""
} > "$reads/sta_power.tcl"
session sta_power sta -no_init -no_splash -exit "$reads/sta_power.tcl"
# OpenSTA reads no supply pins: every warning must be a cell's supply port
others=$(grep '^Warning' "$reads/sta_power.log" | grep -v -c -E 'port (VDD|VSS|VDD!|VSS!|VDDARRAY!) not found' || true)
supply=$(grep -c -E '^Warning 201: .* port (VDD|VSS|VDD!|VSS!|VDDARRAY!) not found' "$reads/sta_power.log" || true)
if [ "$others" != 0 ] || [ "$supply" = 0 ]; then
  echo "read_views: supply-pin netlist: $others warnings other than supply ports, $supply on supply ports" >&2; exit 1
fi
echo "READ netlist ${design}_power.v: $supply supply-port connections, which OpenSTA reads as unknown ports" >> "$reads/sta_power.log"

# KLayout: the GDS's top cell, its size, its layers and TopMetal2
cat > "$reads/read_gds.py" <<PY
import sys
import klayout.db as db
layout = db.Layout()
layout.read("$views/$design.gds")
tops = [cell.name for cell in layout.top_cells()]
print("READ GDS top cells", tops, "dbu", layout.dbu)
if tops != ["$design"]:
    sys.exit("GDS: top cell is not $design alone")
top = layout.top_cell()
box = top.dbbox()
print("READ GDS bbox %.3f %.3f %.3f %.3f um, %d cells" % (box.left, box.bottom, box.right, box.top, layout.cells()))
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
print("READ GDS layers", " ".join("%d/%d" % layer for layer in layers))
top2 = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer == 134:
        top2 += top.begin_shapes_rec(index).at_end() is False and sum(1 for _ in top.begin_shapes_rec(index)) or 0
print("READ GDS TopMetal2 shapes", top2)
if top2:
    sys.exit("GDS: %d shapes on TopMetal2" % top2)
fill = sum(1 for info in layout.layer_infos() if info.datatype == 22)
print("READ GDS fill layers (datatype 22)", fill)
print("READ_END klayout")
PY
session klayout "$PYTHON_EXE" "$reads/read_gds.py"

# The die's size must agree between the LEF and the GDS
lef_size=$(sed -n 's/^READ LEF macro .* size \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p' "$reads/openroad.log")
gds_size=$(sed -n 's/^READ GDS bbox \([-0-9.]*\) \([-0-9.]*\) \([-0-9.]*\) \([-0-9.]*\) um.*/\1 \2 \3 \4/p' "$reads/klayout.log" \
  | awk '{ printf "%.3f %.3f", $3 - $1, $4 - $2 }')
if [ -z "$lef_size" ] || [ "$lef_size" != "$gds_size" ]; then
  echo "read_views: LEF size '$lef_size' and GDS size '$gds_size' differ" >&2; exit 1
fi

{
  echo "# Reads of the hand-off views in $views, $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "# written by scripts/read_views.sh; each session's log is in $reads"
  echo "# tools: $(openroad -version 2>&1 | head -1) (OpenROAD), $(sta -version 2>&1 | head -1) (OpenSTA), $("$PYTHON_EXE" -c 'import klayout; print(klayout.__version__)') (KLayout module)"
  for name in openroad sta_slow sta_fast sta_power klayout; do
    echo
    echo "## $name"
    grep -E '^READ |^\[(WARNING|INFO) (ODB|STA|ORD)-[0-9]+\] |^Found [0-9]+ ' "$reads/$name.log" | grep -v '^READ_END' | head -40
    # Worst paths of each report_checks summary, setup then hold
    awk '/^Startpoint/ { table = 1; print; next } table && /^-+$/ { print; next }
         table && NF == 0 { table = 0; next } table { print }' "$reads/$name.log"
  done
} > "$record"
echo "read_views: all reads passed; record in $record"
