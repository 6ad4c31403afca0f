name,figure,value
bia_slice,bench_cycles,10750
bia_slice,bench_equal_origins_pixels_per_cycle,1.777
bia_slice,bench_pixels_per_cycle,1.777
bia_slice,cell_area_um2,9670.59
bia_slice,core_area_um2,20255.2
bia_slice,die_area_um2,21539.9
bia_slice,excepted_endpoints,1474
bia_slice,exceptions,14
bia_slice,hold_slack_ns,0.00928
bia_slice,max_delays_ns,1
bia_slice,period_ns,1
bia_slice,power_mw,83.6849
bia_slice,setup_slack_ns,0.021975
bia_slice,synth_cells,48861
bia_slice,timed_endpoints,57368
bia_slice,wire_length_um,321059
