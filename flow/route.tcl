source flow/settings.tcl
source flow/stage_report.tcl
source flow/hold_margins.tcl
set ::clock_tree_built 1
load_scenes cts [dict keys $mode_sdc] $repair_corners
apply_hold_margins
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set hold_buffers [read_hold_buffers $build_dir/cts_hold_buffers.txt]

# global route, which stops where an edge runs out of tracks
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack "after global route"

# repair on the global routes
global_route -start_incremental
set before_repair [instance_names]
repair_timing -setup -setup_margin $setup_margin
lappend hold_buffers {*}[repair_hold $before_repair $route_hold_margin]
# hold buffers on long wires can break the slew limit
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slack "after repair on the routes"

# the kit's LEF has no antenna rules and the library no diode, so the check stands in for a repair
check_antennas

# fill ahead of the router, so that it routes around the final rows
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer
global_connect

# the database and the DEF go out ahead of extraction, which drops the router's patches
save_stage route
write_verilog $build_dir/route.v
write_hold_buffers $build_dir/route_hold_buffers.txt $hold_buffers

# one set of extraction rules serves every corner of the kit
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef

set drc_count 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set report [open $report_dir/route.txt w]
report_scene_slack "after detailed route" $report
puts $report "router violations $drc_count"
report_cell_shares $report $hold_buffers
close $report
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/route_${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/route_${scene}_hold.rpt
}
