# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 over the SRAMs

source flow/load.tcl
source flow/settings/pdn.tcl

read_db $build/2_floorplan.odb

# Supplies
# The SRAMs' array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The TopMetal1 straps are the block's supply pins, which the chip crosses
# on TopMetal2. Nothing of the grid is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid
# Each SRAM brings VDD!, VDDARRAY! and VSS! up on Metal4 across its height.
# Metal5 straps across the SRAM join them and meet the TopMetal1 straps.
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
