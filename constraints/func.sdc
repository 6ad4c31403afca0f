# clocks
# clk_core's period in ps is the level's own, 833 for bia_slice and 1000 for bia_slice_one_lane
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 833}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_det -period 4000 [get_ports clk_det]
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_det]
set_clock_uncertainty -setup 600 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# func holds scan_mode and scan_en low, so each clk_mux passes its functional clock and the scan flip-flops take D
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# scan_in reaches only the SI pins that scan_en masks in func, so any fixed value serves, and holding it low keeps those pins out of the timing
set_case_analysis 0 [get_ports scan_in[*]]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macro views are typical only, so their delays get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# detector readout, west edge
set detector_inputs [get_ports {det_valid det_data[*] det_beamlet[*] det_start_x[*] det_start_y[*] det_last}]
set detector_clock [at_mean_arrival clk_det]
set_input_delay {*}$detector_clock -max 1800 $detector_inputs
set_input_delay {*}$detector_clock -min 0 $detector_inputs
set_output_delay {*}$detector_clock -max 1600 [get_ports det_ready]
set_output_delay {*}$detector_clock -min 0 [get_ports det_ready]

# frame-store writer, east edge
set frame_store_outputs [get_ports {fs_valid fs_data[*] fs_row[*] fs_column[*]}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 400 [get_ports fs_ready]
set_input_delay {*}$core_clock -min 0 [get_ports fs_ready]
set_output_delay {*}$core_clock -max 450 $frame_store_outputs
set_output_delay {*}$core_clock -min 0 $frame_store_outputs

# register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 9000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 9000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# clock crossings
# words enter clk_core from clk_det and clk_ring only through two-stage synchronizers or held behind one, so each crossing is bounded to one core period, the shortest of the three
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_det clk_ring}] -to [get_clocks clk_core]
# the three functional clocks are asynchronous, so a hold check across them has no meaning
set_false_path -hold -from [get_clocks {clk_det clk_ring}] -to [get_clocks clk_core]
# crossings into clk_det get the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_core clk_ring}] -to [get_clocks clk_det]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks {clk_core clk_ring}] -to [get_clocks clk_det]
# crossings into clk_ring get the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_core clk_det}] -to [get_clocks clk_ring]
# asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks {clk_core clk_det}] -to [get_clocks clk_ring]

# resets
# the resets are asserted asynchronously and released through reset_sync, so they are bounded to one core period in place of an input delay
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_det_n rst_ring_n}]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_det_n rst_ring_n}]

# scan outputs
# scan_out is read only in shift, so in func it is bounded like a static output in place of an output delay
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out[*]]
