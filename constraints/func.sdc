# Gunnlod-SPB, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.316 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds the scan enable and the reset bypass of test mode low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Cluster streams (clk)
set stream_inputs [get_ports {axial_data[*] axial_valid stereo_data[*] stereo_valid}]
set stream_outputs [get_ports {axial_ready stereo_ready}]
set_input_delay {*}$clk_edge -max 3.75 $stream_inputs
set_input_delay {*}$clk_edge -min 0.0 $stream_inputs
set_output_delay {*}$clk_edge -max 3.75 $stream_outputs
set_output_delay {*}$clk_edge -min 0.0 $stream_outputs

# Space points (clk)
set point_inputs [get_ports point_ready]
set point_outputs [get_ports {point_data[*] point_valid}]
set_input_delay {*}$clk_edge -max 3.3 $point_inputs
set_input_delay {*}$clk_edge -min 0.0 $point_inputs
set_output_delay {*}$clk_edge -max 3.3 $point_outputs
set_output_delay {*}$clk_edge -min 0.0 $point_outputs

# SRAM BIST (clk)
set bist_inputs [get_ports {bist_en bist_men[*] bist_wen[*] bist_ren[*] bist_addr[*] bist_din[*] bist_bm[*]}]
set bist_outputs [get_ports {bist_dout[*]}]
set_input_delay {*}$clk_edge -max 3.75 $bist_inputs
set_input_delay {*}$clk_edge -min 0.0 $bist_inputs
set_output_delay {*}$clk_edge -max 3.75 $bist_outputs
set_output_delay {*}$clk_edge -min 0.0 $bist_outputs

# Scan chains 0 to 15 and their controls (clk)
set scan_in_names {}
set scan_out_names {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_in_names "scan_in\[$chain\]"
  lappend scan_out_names "scan_out\[$chain\]"
}
set scan_inputs [get_ports [concat $scan_in_names scan_en test_mode]]
set scan_outputs [get_ports $scan_out_names]
set_input_delay {*}$clk_edge -max 3.75 $scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $scan_inputs
set_output_delay {*}$clk_edge -max 3.75 $scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $scan_outputs

# APB (pclk)
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_edge -max 10.0 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set_output_delay {*}$pclk_edge -max 10.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs

# Scan chain 16 and the scan enable of the APB side (pclk)
set_input_delay {*}$pclk_edge -max 3.75 [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_edge -max 3.75 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_edge -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$pclk_edge -max 3.75 [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[16]}]

# Resets
# rst_n is sampled only by the first stage of the core reset synchronizer, so
# it is asynchronous to clk. Its input delay of 0 only starts the path, and
# the wire is bounded to one clk period.
set_input_delay {*}$clk_edge 0.0 [get_ports rst_n]
set_max_delay 8.316 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves its timing, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
# presetn clears the APB reset synchronizer asynchronously and is released
# through it, so its wire is bounded to one pclk period instead of timed
# against pclk. Its input delay of 0 only starts the path.
set_input_delay {*}$pclk_edge 0.0 [get_ports presetn]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# The release synchronizer resolves removal, so presetn has no removal check.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# APB requests enter clk through two-flop synchronizers, and the held address,
# data and direction are read only after the request has been synchronized.
# The crossing wire is bounded to one clk period.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizer and the qualified held data need no hold check across.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledges enter pclk through two-flop synchronizers, and the held read
# data and error are read only after the acknowledge has been synchronized.
# The crossing wire is bounded to one clk period.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizer and the qualified read data need no hold check across.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
