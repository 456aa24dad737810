# Design and kit

set design gunnlod_spb
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# SRAM masters by role
set sram_buffer RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_table RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_bank RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_masters [list $sram_buffer $sram_table $sram_bank]
set sram_lefs [lmap master $sram_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]

# Corners
# The slow corner sets setup and the fast corner hold. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.
set corners {slow fast}
set stdcell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs(slow) [lmap master $sram_masters { string cat $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]
set sram_libs(fast) [lmap master $sram_masters { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]

# Corners with a trial fill
# The metal fill is drawn after the ECO rounds, and extraction does not see it. So with
# FILL_CORNERS=1 each corner is timed a second time, on an extraction with a trial fill
# drawn as grounded metal, and the repairs meet both.
set fill_corners {}
if {[info exists ::env(FILL_CORNERS)] && $::env(FILL_CORNERS)} {
  foreach corner $corners {
    set stdcell_lib(${corner}_fill) $stdcell_lib($corner)
    set sram_libs(${corner}_fill) $sram_libs($corner)
    lappend fill_corners ${corner}_fill
  }
  lappend corners {*}$fill_corners
}

# Mode used by the flow
set flow_sdc constraints/func.sdc

# Fanout target of the repairs
# One below the SDC's limit of 8, because antenna repair adds its diodes as loads after the last
# repair. On run 20 the diodes took 16 routed nets over 8, and the ECO check round had to reroute.
set flow_max_fanout 7

# Cells kept out of synthesis and repair
# Clock gates come only from the RTL wrapper, and scan flops are swapped in
# at the floorplan. Synthesis maps no latch, and leaves delay cells to hold
# repair.
set dont_use_synth {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp}
set dont_use_repair {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Wire parasitics before routing
# Per-micron averages over Metal2 to Metal5 that the IHP platform of
# OpenROAD-flow-scripts correlated against extraction (kohm and pF).
set wire_resistance 2.07259e-3
set wire_capacitance 1.73072e-4
set clock_wire_resistance 2.48603e-3
set clock_wire_capacitance 1.44812e-4

# Per-layer values from the same correlation, for estimates from global routes
# Metal5 capacitance is our own fit instead. Extracted capacitance against routed length on run
# 10's nets over 150 um gave 1.975e-4 pF/um on Metal5, where the correlation's 8.57e-5 had made
# nets mostly on Metal5 read half their extracted load at global route.
set layer_resistance {Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4}
set layer_capacitance {Metal2 1.69121e-4 Metal3 1.82832e-4 Metal4 1.66454e-4 Metal5 1.975e-4}
