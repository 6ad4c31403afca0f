source flow/settings.tcl
source $schedule_file
source flow/stage_report.tcl
source flow/hold_margins.tcl
load_scenes spares [dict keys $mode_sdc] $repair_corners
source flow/clock_tree.tcl
source flow/scan_restitch.tcl

set ::clock_tree_built 1
read_mode_constraints
apply_hold_margins
estimate_parasitics -placement
# the new scan nets, some of them between leaves, within the slew and capacitance limits
repair_design
detailed_placement
estimate_parasitics -placement

source flow/clock_slew.tcl
source flow/read_group.tcl
raise_late_gates

trim_scheduled_pins
trim_loop_groups
report_scene_slack "after the tree"
set group_lines [group_deviation_lines]
puts [join $group_lines \n]

# setup, then hold
set before_repair [instance_names]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
set hold_buffers [repair_hold $before_repair $hold_margin]
# hold buffers on long wires can break the slew limit
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
set report [open $report_dir/cts.txt w]
puts $report [join $group_lines \n]
report_scene_slack "after repair" $report
report_cell_shares $report $hold_buffers
close $report
write_hold_buffers $build_dir/cts_hold_buffers.txt $hold_buffers

foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_${scene}_hold.rpt
}

save_stage cts
