# Endpoint slack of the routed block in the open timer, one mode and corner a session, as the timing views and
# the hand-off checks read it: routed netlist and parasitics, the project's constraints, and in shift the clock
# gates' SE held at 0 (the open timer passes no rising edge through a gate whose SE is held at 1).
# FLAT_VIEW=MODE_CORNER, FLAT_NETLIST, FLAT_SPEF, FLAT_OUT (folder); writes flat_MODE_CORNER_min.txt and _max.txt.
# Prints PASS or FAIL for setup and hold against FLAT_MIN_SLACK ps (default 0) and exits non-zero on a FAIL.
source flow/settings.tcl
set view [env_or FLAT_VIEW shift_FF]
lassign [split $view _] mode corner
set netlist [env_or FLAT_NETLIST $build_dir/final/$design.v]
set spef [env_or FLAT_SPEF $build_dir/final/$design.spef]
set out [env_or FLAT_OUT $report_dir/flat]
file mkdir $out
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}
set tag flat_${mode}_[string tolower $corner]
foreach delay {min max} {
  report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format end > $out/${tag}_$delay.txt
}
set bar [env_or FLAT_MIN_SLACK 0]
set failures 0
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set path [find_timing_paths -path_delay $delay -group_path_count 1]
  set where [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] endpoint]] : "no path"}]
  if {$worst < $bar} {
    incr failures
  }
  puts [format "%s %s: %s worst %.2f ps at %s, bar %s ps" [expr {$worst < $bar ? "FAIL" : "PASS"}] $view $check $worst $where $bar]
}
exit [expr {$failures > 0}]
