# Gunnlod-SPB, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan shift selects the scan inputs and takes the flops' resets straight
# from rst_n and presetn.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Block edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Ports on clk
set clk_inputs [get_ports {rst_n axial_data[*] axial_valid stereo_data[*] stereo_valid point_ready
  bist_en bist_men[*] bist_wen[*] bist_ren[*] bist_addr[*] bist_din[*] bist_bm[*] test_mode scan_en}]
set clk_outputs [get_ports {axial_ready stereo_ready point_data[*] point_valid bist_dout[*]}]
set scan_in_names {}
set scan_out_names {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_in_names "scan_in\[$chain\]"
  lappend scan_out_names "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_input_delay {*}$clk_edge -max 10.0 [get_ports $scan_in_names]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $scan_in_names]
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs
set_output_delay {*}$clk_edge -max 10.0 [get_ports $scan_out_names]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $scan_out_names]

# Ports on pclk
set pclk_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] scan_in[16]}]
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[16]}]
set_input_delay {*}$pclk_edge -max 10.0 $pclk_inputs
set_input_delay {*}$pclk_edge -min 0.0 $pclk_inputs
set_input_delay {*}$pclk_edge -max 10.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_edge -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$pclk_edge -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0.0 $pclk_outputs

# Crossings between clk and pclk
# No scan chain crosses between the clocks. The functional synchronizers
# still connect them, and their crossing wire is bounded to the func mode's
# clk period, as there.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers need no hold check across.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledges and read data cross back the same way.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizers need no hold check across.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# During a load rst_n and presetn stay high, and the tester changes them only
# between loads, many shift cycles from any clock edge. Their wire is bounded
# to one shift period instead of timed against an edge.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A reset that changes only between loads needs no hold or removal check.
set_false_path -hold -from [get_ports {rst_n presetn}]
