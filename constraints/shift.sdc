# clocks
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# shift holds scan_mode and scan_en high, so every clk_mux passes clk_scan, the clock gates are open and the chains shift
set_case_analysis 1 [get_ports {scan_mode scan_en}]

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
set scan_clock [at_mean_arrival clk_scan]

# scan chains, south edge
set_input_delay {*}$scan_clock -max 4000 [get_ports scan_in[*]]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_clock -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out[*]]

# functional ports while the tester shifts
set functional_inputs [get_ports {det_valid det_data[*] det_beamlet[*] det_start_x[*] det_start_y[*] det_last fs_ready ring_in_valid ring_in_data[*]}]
set functional_outputs [get_ports {det_ready fs_valid fs_data[*] fs_row[*] fs_column[*] ring_out_valid ring_out_data[*]}]
set_input_delay {*}$scan_clock -max 4000 $functional_inputs
set_input_delay {*}$scan_clock -min 0 $functional_inputs
set_output_delay {*}$scan_clock -max 4000 $functional_outputs
set_output_delay {*}$scan_clock -min 0 $functional_outputs

# resets
# the resets are asserted asynchronously and released through reset_sync, so they keep the bound of func, one core period, in place of an input delay
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 833}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_det_n rst_ring_n}]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_det_n rst_ring_n}]
