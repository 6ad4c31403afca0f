source flow/settings.tcl
source flow/stage_report.tcl
source $schedule_file
load_scenes spares [dict keys $mode_sdc] $repair_corners
source flow/clock_tree.tcl

set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
source flow/clock_slew.tcl
source flow/read_group.tcl
raise_late_gates
trim_scheduled_pins
trim_loop_groups
set group_lines [group_deviation_lines]
puts [join $group_lines \n]

# merge loop and read address of every bank at the slow corner
set read_data [get_pins -hierarchical */rdata_out*]
set forward [get_pins -hierarchical *forward_data*/QN]
set loop_ends [concat [get_pins -hierarchical */wdata_in*] [get_pins -hierarchical *forward_data*/D]]
set loop_report $report_dir/cts_trial_loop.rpt
report_checks -scenes func_ss -from $read_data -to $loop_ends -group_path_count 8 -endpoint_path_count 1 -format end > $loop_report
report_checks -scenes func_ss -from $read_data -to $loop_ends -format full_clock_expanded >> $loop_report
report_checks -scenes func_ss -from $forward -to $loop_ends -group_path_count 8 -endpoint_path_count 1 -format end >> $loop_report
report_checks -scenes func_ss -to [get_pins -hierarchical */wdata_in*] -group_path_count 8 -endpoint_path_count 1 -format end >> $loop_report
report_checks -scenes func_ss -to [get_pins -hierarchical */raddr_in*] -group_path_count 8 -endpoint_path_count 1 -format end >> $loop_report
report_checks -scenes func_ss -to [get_pins -hierarchical */raddr_in*] -format full_clock_expanded >> $loop_report
report_checks -scenes func_ff -path_delay min -to $loop_ends -group_path_count 8 -endpoint_path_count 1 -format end >> $loop_report
report_checks -scenes func_ff -path_delay min -to [get_pins -hierarchical */raddr_in*] -group_path_count 8 -endpoint_path_count 1 -format end >> $loop_report

set report [open $report_dir/cts_trial.txt w]
puts $report [join $group_lines \n]
report_scene_slack "trial tree" $report
close $report

save_stage cts_trial
