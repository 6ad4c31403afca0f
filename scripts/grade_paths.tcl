source flow/settings.tcl

set stage [env_or PATHS_STAGE spares]
set out_dir [env_or PATHS_OUT $report_dir]
file mkdir $out_dir

# a stage with a tree is timed on its propagated clocks, the placed one on ideal clocks with every group at the mean
set propagated [expr {$stage ne "spares"}]
if {$propagated} {
  set ::clock_tree_built 1
}
load_stage $stage
read_sdc $sdc_file
source $platform/setRC.tcl
if {$propagated} {
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc clean_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc register_pins {patterns direction} {
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells -quiet -hierarchical -filter "is_sequential == 1" $pattern]
    if {![llength $cells]} {
      fail "no register matches $pattern"
    }
    if {$direction eq "output"} {
      lappend pins {*}[get_pins -of_objects $cells -filter "direction == output"]
    } else {
      lappend pins {*}[get_pins -of_objects $cells -filter "lib_pin_name == D"]
    }
  }
  if {![llength $pins]} {
    fail "no $direction pin of $patterns"
  }
  return $pins
}

proc location {pin} {
  set name [clean_name $pin]
  set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "no instance for $name"
  }
  return [$inst getLocation]
}

proc distance {from to} {
  lassign [location $from] x0 y0
  lassign [location $to] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# cells against wires along one path, after the start's output: a net's delay runs from its driver's output to
# the next input. Buffers and inverters that layout added are counted apart, since they stand for wire
proc split_path {path_end} {
  set points [get_property $path_end points]
  set cell_delay 0.0
  set wire_delay 0.0
  set repeater_delay 0.0
  set repeaters 0
  set cells 0
  set hops 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $delay}]
        set hops [expr {$hops + [distance $previous $pin]}]
      } else {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        incr cells
        if {[regexp {^(BUF|INV)} $master] && [regexp {^(rebuffer|input|output|port_buffer)[0-9_]} [clean_name $cell]]} {
          set repeater_delay [expr {$repeater_delay + $delay}]
          incr repeaters
        } else {
          set cell_delay [expr {$cell_delay + $delay}]
        }
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set launch [get_property [lindex $points 0] arrival]
  return [list $launch $cell_delay $repeater_delay $wire_delay $cells $repeaters $hops]
}

set report [open $out_dir/grade_paths_$stage.txt w]
puts $report "# $stage at SS, mode func, [expr {$propagated ? "propagated" : "ideal"}] clocks; slacks and delays in ps, lengths in um"
puts $report "# name slack data_arrival start_output cell_delay repeater_delay wire_delay cells repeaters start_to_end hop_length start end"

proc measure {name from_patterns to_patterns} {
  set to [register_pins $to_patterns input]
  set from {}
  if {[llength $from_patterns]} {
    set from [list -from [register_pins $from_patterns output]]
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$from -to $to]
  if {![llength $ends]} {
    fail "$name: no path"
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  lassign [split_path $end] launch cell_delay repeater_delay wire_delay cells repeaters hops
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  set line [format "%s %.1f %.1f %.1f %.1f %.1f %.1f %d %d %.1f %.1f %s %s" $name [get_property $end slack] \
    $arrival $launch $cell_delay $repeater_delay $wire_delay \
    $cells $repeaters [distance $start_pin $end_pin] $hops [clean_name $start_pin] [clean_name $end_pin]]
  puts $line
  puts $::report $line
  report_checks -path_delay max {*}$from -to $to -fields {capacitance slew fanout input_pins} -format full_clock_expanded \
    > $::out_dir/grade_path_${name}_$::stage.rpt
}

# crossbar data leg from the lanes' head registers
set head_data {g_lane*.u_lane.head_contribution* g_lane*.u_lane.head_weight* g_lane*.u_lane.head_word_* g_lane*.u_lane.head_column*}
measure xbar_data $head_data {u_xbar.stage_data?0?*}
measure xbar_contribution {g_lane*.u_lane.head_contribution*} {u_xbar.stage_data?0?*}
measure xbar_weight {g_lane*.u_lane.head_weight*} {u_xbar.stage_data?0?*}

# footprint queue read into the head, with and without the multiply
measure queue_entry_weight {g_lane*.u_lane.g_entry*.stored*} {g_lane*.u_lane.head_weight*}
measure queue_pointer_weight {g_lane*.u_lane.read_pointer*} {g_lane*.u_lane.head_weight*}
measure queue_count_weight {g_lane*.u_lane.buffer_count*} {g_lane*.u_lane.head_weight*}
measure queue_pipe_weight {g_lane*.u_lane.stage6_*} {g_lane*.u_lane.head_weight*}
measure queue_pointer_contribution {g_lane*.u_lane.read_pointer*} {g_lane*.u_lane.head_contribution*}
measure queue_count_contribution {g_lane*.u_lane.buffer_count*} {g_lane*.u_lane.head_contribution*}
measure queue_entry_contribution {g_lane*.u_lane.g_entry*.stored*} {g_lane*.u_lane.head_contribution*}

# lanes' run setup
measure run_index_high {g_lane*.u_lane.capture_su*} {g_lane*.u_lane.point_index_high*}
measure run_product_high {g_lane*.u_lane.*} {g_lane*.u_lane.g_component*.u_multiply.product_high*}

# normalizers' first stage, from the banks' clear data
measure norm_step2 {g_bank*.u_bank.clr_data*} {u_drain.g_norm*.u_normalizer.g_half*.g_step?2?.*}
for {set index 0} {$index < 8} {incr index} {
  measure norm${index}_step2 {g_bank*.u_bank.clr_data*} "u_drain.g_norm?$index?.u_normalizer.g_half*.g_step?2?.*"
}

# the banks' clear data registers, from whatever drives them
measure clear_data {} {g_bank*.u_bank.clr_data*}
close $report
puts "wrote $out_dir/grade_paths_$stage.txt"
