source flow/settings.tcl
source $schedule_file

set stage [env_or PLACED_STAGE spares]
set out_dir [env_or PLACED_OUT $report_dir]
set min_slack [env_or PLACED_MIN_SLACK 0]
set check [env_or PLACED_CHECK 1]
set unit_case [env_or PLACED_UNIT_CASE ""]
set near_slack [env_or PLACED_NEAR_SLACK 20]
file mkdir $out_dir

# cases: a name and the latencies of bank_read, bank_write and bank_loop in ps, by default the schedule's offsets at SS
set schedule_case [list schedule \
  [dict get $skew_schedule bank_read offset SS] \
  [dict get $skew_schedule bank_write offset SS] \
  [dict get $skew_schedule bank_loop offset SS]]
set cases [env_or PLACED_CASES [list $schedule_case]]

# placed design at the slow corner, ideal clocks. With PLACED_PROPAGATED a stage with a tree is timed on its
# propagated clocks instead, in one case without latencies, since a latency on a pin would make it ideal
set propagated [env_or PLACED_PROPAGATED 0]
if {$propagated} {
  set ::clock_tree_built 1
  set cases {{propagated 0 0 0}}
}
load_stage $stage
read_sdc $sdc_file
source $platform/setRC.tcl
if {$propagated} {
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc clean_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# group pins by the schedule's patterns, over the register and macro clock pins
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
  set pins [lsort -unique $pins]
  dict set group_pins $group $pins
  puts "group $group: [llength $pins] pins"
  if {![llength $pins]} {
    fail "no pin of group $group"
  }
}

puts "merge loop: [llength $read_data] read data pins, [llength $forward_outputs] forward outputs, [llength $loop_ends] ends"

proc worst_path {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    fail "no path $args"
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [clean_name [get_property $end startpoint]] [clean_name [get_property $end endpoint]]]
}

proc unit_of {pin} {
  if {[string first / $pin] < 0} {
    return ports
  }
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {[regexp {^(u_drain\.g_norm\[[0-9]+\]\.u_normalizer)\.} $inst -> unit]} {
    return $unit
  }
  if {[regexp {^(g_[a-z]+\[[0-9]+\]\.[A-Za-z0-9_]+)\.} $inst -> unit]} {
    return $unit
  }
  if {[regexp {^([A-Za-z0-9_]+)\.} $inst -> unit]} {
    return $unit
  }
  return top
}

# every endpoint's worst setup path, endpoints listed once over the path groups
proc write_units {tag} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [clean_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack [clean_name [get_property $end startpoint]]]
    }
  }
  if {![dict size $worst]} {
    fail "no endpoint timed"
  }
  set table [open $::out_dir/placed_endpoints_$tag.csv w]
  puts $table "endpoint,unit,slack_ps,startpoint"
  set units [dict create]
  dict for {endpoint entry} $worst {
    lassign $entry slack start
    set unit [unit_of $endpoint]
    puts $table "$endpoint,$unit,[format %.1f $slack],$start"
    if {![dict exists $units $unit]} {
      dict set units $unit [dict create worst $slack start $start end $endpoint ends 0 failing 0 near 0]
    }
    dict set units $unit ends [expr {[dict get $units $unit ends] + 1}]
    if {$slack < 0} {
      dict set units $unit failing [expr {[dict get $units $unit failing] + 1}]
    }
    if {$slack < $::near_slack} {
      dict set units $unit near [expr {[dict get $units $unit near] + 1}]
    }
    if {$slack < [dict get $units $unit worst]} {
      dict set units $unit worst $slack
      dict set units $unit start $start
      dict set units $unit end $endpoint
    }
  }
  close $table
  set report [open $::out_dir/placed_units_$tag.txt w]
  puts $report "# unit, endpoints, under 0 ps, under $::near_slack ps, worst slack in ps, its start and end"
  set order [lsort -real -index 0 [lmap unit [dict keys $units] {list [dict get $units $unit worst] $unit}]]
  foreach item $order {
    set unit [lindex $item 1]
    set entry [dict get $units $unit]
    puts $report [format "%s %d %d %d %.1f %s %s" $unit [dict get $entry ends] [dict get $entry failing] \
      [dict get $entry near] [dict get $entry worst] [dict get $entry start] [dict get $entry end]]
  }
  close $report
  puts "wrote $::out_dir/placed_units_$tag.txt, [dict size $worst] endpoints"
}

set failures 0
set report [open $out_dir/placed_timing.txt w]
puts $report "# $stage at SS, [expr {$propagated ? "propagated" : "ideal"}] clocks; latencies of bank_read, bank_write and bank_loop in ps; slacks in ps"
foreach case $cases {
  lassign $case name read_latency write_latency loop_latency
  if {$loop_latency eq ""} {
    fail "case $case: a name and three latencies are needed"
  }

  # every case sets all three groups, 0 included, so that every case is timed the same way
  if {!$propagated} {
    set_clock_latency $read_latency [dict get $group_pins bank_read]
    set_clock_latency $write_latency [dict get $group_pins bank_write]
    set_clock_latency $loop_latency [dict get $group_pins bank_loop]
  }

  set loop [worst_path -from $read_data -to $loop_ends]
  set loop_write [worst_path -from $read_data -to $write_port]
  set loop_forward [worst_path -from $read_data -to $forward_inputs]
  set forward [worst_path -from $forward_outputs -to $loop_ends]
  set address [worst_path -to $read_port]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set pass [expr {$wns >= $min_slack}]
  if {$check && !$pass} {
    incr failures
  }
  set line [format "%s %s read %g write %g loop %g: loop %.1f (write port %.1f, forward register %.1f) forward %.1f read address %.1f, WNS %.1f TNS %.1f, hold WNS %.1f" \
    [expr {$pass ? "PASS" : "FAIL"}] $name $read_latency $write_latency $loop_latency \
    [lindex $loop 0] [lindex $loop_write 0] [lindex $loop_forward 0] [lindex $forward 0] [lindex $address 0] $wns $tns $hold]
  puts $line
  puts $report $line
  puts $report "  loop from [lindex $loop 1] to [lindex $loop 2]"
  puts $report "  forward from [lindex $forward 1] to [lindex $forward 2]"
  puts $report "  read address from [lindex $address 1] to [lindex $address 2]"

  if {$name eq $unit_case} {
    set unit_case_done 1
    write_units $name
    report_checks -path_delay max -from $read_data -to $loop_ends -format full_clock_expanded > $out_dir/placed_loop_$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/placed_setup_$name.rpt
  }
}
close $report
if {$unit_case ne "" && ![info exists unit_case_done]} {
  fail "no case $unit_case for the units"
}
puts "placed WNS bar $min_slack ps, [expr {$check ? "held" : "not held"}]: $failures failing cases"
exit [expr {$failures > 0}]
