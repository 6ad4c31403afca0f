source flow/settings.tcl
source $schedule_file

set stage [env_or TRIAL_STAGE cts_trial]
set out_dir [env_or TRIAL_OUT $report_dir]
set modes [env_or TRIAL_MODES {func shift}]
set corners [env_or TRIAL_CORNERS {SS TT FF}]
# offsets of bank_read, bank_write and bank_loop in ps, applied when one scene is loaded
set cases [env_or TRIAL_CASES {{read0 0 0 0} {read60 -60 0 0} {read80 -80 0 0} {read100 -100 0 0} {read120 -120 0 0} {read80_write20 -80 20 0}}]
file mkdir $out_dir

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc clean_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# trial tree, propagated clocks, wires estimated from placement as the clock report takes them
set ::clock_tree_built 1
load_scenes $stage $modes $corners
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set scenes [lmap scene [get_scenes] {get_property $scene name}]

source scripts/bank_pins.tcl


set clock_pins [get_pins -hierarchical -filter "is_register_clock == 1"]
lappend clock_pins {*}[get_pins -of_objects [get_cells $bank_macros] -filter "is_clock == 1"]
set group_pins [dict create bank_read {} bank_write {} bank_loop {}]
foreach pin $clock_pins {
  set group [schedule_group [clean_name $pin]]
  if {[dict exists $group_pins $group]} {
    dict lappend group_pins $group $pin
  }
}
dict for {group pins} $group_pins {
  dict set group_pins $group [lsort -unique $pins]
  if {![llength [dict get $group_pins $group]]} {
    fail "no pin of group $group"
  }
}

proc worst {delay scene args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    fail "no $delay path in $scene $args"
  }
  return [get_property [lindex $ends 0] slack]
}

set tag [join $scenes _]
set report [open $out_dir/trial_timing_$tag.txt w]
puts $report "# $stage, propagated clocks, placement wires; slacks in ps"

# write-port hold of every pin, each scene: a late wclk takes its offset off each slack
set table [open $out_dir/trial_write_hold_$tag.csv w]
puts $table "scene,pin,net,slack_ps"
foreach scene $scenes {
  set count 0
  foreach end [find_timing_paths -path_delay min -scenes $scene -to $write_port -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    puts $table "$scene,[clean_name $pin],[clean_name [get_nets -of_objects $pin]],[format %.2f [get_property $end slack]]"
    incr count
  }
  puts $report "write-port hold $scene: $count of [llength $write_port] pins timed"
  if {$count != [llength $write_port]} {
    fail "$scene: [expr {[llength $write_port] - $count}] write-port pins without a hold check"
  }
}
close $table

# merge loop on the propagated tree: it launches on rclk, so an early rclk adds its offset to these slacks
foreach scene $scenes {
  if {![string match func_* $scene]} {
    continue
  }
  set loop_write [worst max $scene -from $read_data -to $write_port]
  set loop_forward [worst max $scene -from $read_data -to $forward_inputs]
  set forward [worst max $scene -from $forward_outputs -to $loop_ends]
  set address [worst max $scene -to $read_port]
  set loop_hold [worst min $scene -from $read_data -to $loop_ends]
  set address_hold [worst min $scene -to $read_port]
  set line [format "propagated %s: loop to the write port %.1f, to the forward register %.1f, forward %.1f, read address %.1f; hold: loop %.1f read address %.1f" \
    $scene $loop_write $loop_forward $forward $address $loop_hold $address_hold]
  puts $line
  puts $report $line
  if {$scene eq "func_ss"} {
    report_checks -path_delay max -scenes $scene -from $read_data -to $loop_ends -format full_clock_expanded > $out_dir/trial_loop_propagated.rpt
  }
}

# with one scene loaded, each group pin's propagated arrival becomes its ideal latency plus the offset. A pin with a
# latency is timed as ideal, so these paths lose the tree's reconvergence credit
if {[llength $scenes] == 1} {
  set scene [lindex $scenes 0]
  set arrivals [dict create]
  dict for {group pins} $group_pins {
    foreach pin $pins {
      dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  foreach case $cases {
    lassign $case name read_offset write_offset loop_offset
    set offsets [dict create bank_read $read_offset bank_write $write_offset bank_loop $loop_offset]
    dict for {group pins} $group_pins {
      set offset [dict get $offsets $group]
      foreach pin $pins {
        lassign [dict get $arrivals [get_full_name $pin]] late early
        set_clock_latency -max [expr {$late + $offset}] $pin
        set_clock_latency -min [expr {$early + $offset}] $pin
      }
    }
    set line [format "latency %s %s read %g write %g loop %g: loop to the write port %.1f, to the forward register %.1f, forward %.1f, read address %.1f; hold: loop %.1f read address %.1f" \
      $scene $name $read_offset $write_offset $loop_offset \
      [worst max $scene -from $read_data -to $write_port] [worst max $scene -from $read_data -to $forward_inputs] \
      [worst max $scene -from $forward_outputs -to $loop_ends] \
      [worst max $scene -to $read_port] [worst min $scene -from $read_data -to $loop_ends] [worst min $scene -to $read_port]]
    puts $line
    puts $report $line
    if {$name eq "read0"} {
      report_checks -path_delay max -scenes $scene -from $read_data -to $loop_ends -format full_clock_expanded > $out_dir/trial_loop_latency_$scene.rpt
    }
    foreach pins [dict values $group_pins] {
      unset_clock_latency $pins
    }
  }
}
close $report
puts "wrote $out_dir/trial_timing_$tag.txt"
