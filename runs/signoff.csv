name,figure,value
bia_slice,bench_cycles,10789
bia_slice,bench_equal_origins_pixels_per_cycle,1.777
bia_slice,bench_pixels_per_cycle,1.777
bia_slice,bench_steady_end_ns,32659.7
bia_slice,bench_steady_start_ns,28823.4
bia_slice,cell_area_um2,9794.93
bia_slice,core_area_um2,20255.2
bia_slice,die_area_um2,21539.9
bia_slice,excepted_endpoints,1474
bia_slice,exceptions,14
bia_slice,hold_slack_ns,0.007312
bia_slice,max_delays_ns,0.833
bia_slice,period_ns,0.833
bia_slice,power_mw,100.246
bia_slice,setup_slack_ns,0.020454
bia_slice,synth_cells,51313
bia_slice,timed_endpoints,60664
bia_slice,wire_length_um,346072
bia_slice-eco1,bench_cycles,10750
bia_slice-eco1,bench_equal_origins_pixels_per_cycle,1.777
bia_slice-eco1,bench_pixels_per_cycle,1.777
bia_slice-eco1,bench_steady_end_ns,33604.5
bia_slice-eco1,bench_steady_start_ns,28995.5
bia_slice-eco1,cell_area_um2,9355.55
bia_slice-eco1,core_area_um2,20255.2
bia_slice-eco1,die_area_um2,21539.9
bia_slice-eco1,excepted_endpoints,1474
bia_slice-eco1,exceptions,14
bia_slice-eco1,hold_slack_ns,0.006943
bia_slice-eco1,max_delays_ns,1
bia_slice-eco1,period_ns,1
bia_slice-eco1,power_mw,86.9795
bia_slice-eco1,setup_slack_ns,0.022834
bia_slice-eco1,synth_cells,50478
bia_slice-eco1,timed_endpoints,57408
bia_slice-eco1,wire_length_um,336330
bia_slice_one_lane,bench_cycles,9798
bia_slice_one_lane,bench_pixels_per_cycle,0.977
bia_slice_one_lane,bench_steady_end_ns,20150.5
bia_slice_one_lane,bench_steady_start_ns,15958.5
bia_slice_one_lane,cell_area_um2,6717.08
bia_slice_one_lane,core_area_um2,14853.4
bia_slice_one_lane,die_area_um2,15942.1
bia_slice_one_lane,energy_per_pixel_pj,51.0359
bia_slice_one_lane,excepted_endpoints,858
bia_slice_one_lane,exceptions,14
bia_slice_one_lane,hold_slack_ns,0.00877
bia_slice_one_lane,max_delays_ns,1
bia_slice_one_lane,period_ns,1
bia_slice_one_lane,power_mw,49.8621
bia_slice_one_lane,setup_slack_ns,0.024045
bia_slice_one_lane,synth_cells,35235
bia_slice_one_lane,timed_endpoints,44148
bia_slice_one_lane,wire_length_um,218365
