source flow/settings.tcl
set mode [env_or CROSSING_MODE func]
set corner [env_or CROSSING_CORNER SS]
set netlist [env_or CROSSING_NETLIST $build_dir/final/$design.v]
set spef [env_or CROSSING_SPEF $build_dir/final/$design.spef]
set out [env_or CROSSING_OUT $report_dir/crossings]
set count [env_or CROSSING_COUNT 10]
file mkdir $out

# bounds of each mode
# Every ordered pair of functional clocks has a set_max_delay in func. The detector and the ring node meet
# only through clk_core, so clk_det and clk_ring have no path between them and are listed as such: a path
# there is a new crossing and fails the check as well.
set clock_pairs [env_or CROSSING_PAIRS {
  clk_det clk_core clk_ring clk_core clk_core clk_det clk_core clk_ring
}]
set unconnected_pairs [env_or CROSSING_UNCONNECTED {clk_det clk_ring clk_ring clk_det}]
set reset_ports {rst_core_n rst_det_n rst_ring_n}
if {$mode ne "func"} {
  set clock_pairs {}
  set unconnected_pairs {}
}

# design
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
# Report in ns, as sign-off does. The constraints are read first, in the library's ps, so the unit changes
# only after them.
set_cmd_units -time ns

set failures 0
proc bound {name from to} {
  file delete -force $::out/${::mode}_$name.rpt
  set paths [find_timing_paths {*}$from {*}$to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "FAIL $::mode $name: no path"
    incr ::failures
    return
  }
  # read the path before reporting, since a report frees the paths found
  set path [lindex $paths 0]
  set slack [expr {1000.0 * [get_property $path slack]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  report_checks {*}$from {*}$to -path_delay max -group_path_count $::count -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 4 > $::out/${::mode}_$name.rpt
  puts [format "PASS %s %s: slack %.1f ps, from %s to %s" $::mode $name $slack $start $end]
}

# clock pairs
foreach {launch capture} $clock_pairs {
  if {![llength [get_clocks -quiet $launch]] || ![llength [get_clocks -quiet $capture]]} {
    puts "FAIL $mode ${launch}_to_$capture: no such clock"
    incr failures
    continue
  }
  bound ${launch}_to_$capture [list -from [get_clocks $launch]] [list -to [get_clocks $capture]]
}

foreach {launch capture} $unconnected_pairs {
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max]
  if {[llength $paths]} {
    puts "FAIL $mode ${launch}_to_$capture: a path where none is expected, to [get_full_name [get_property [lindex $paths 0] endpoint]]"
    incr failures
  } else {
    puts "PASS $mode ${launch}_to_$capture: no path, as expected"
  }
}

# resets and static outputs
foreach port $reset_ports {
  bound $port [list -from [get_ports $port]] {}
}
if {$mode eq "func"} {
  bound scan_out [list] [list -to [get_ports scan_out[*]]]
}

puts "failures $failures"
exit [expr {$failures > 0}]
