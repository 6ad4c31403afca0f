source flow/settings.tcl
source flow/skew_schedule.tcl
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

# scheduled macro clock pins against their plan, taken from the mean of the other clk_core sinks so that the
# scenes of both modes, whose worst arrival the timer gives, count alike
proc core_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    # a spare flop's clock pin is tied low and carries no clock
    set clocks [get_property $pin clocks]
    if {$clocks ne "" && [lsearch [get_property $clocks name] clk_core] >= 0 && [schedule_group [get_full_name $pin]] eq ""} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc deviation {pin group} {
  set offset [dict get $::skew_schedule $group offset SS]
  return [expr {[get_property [get_pins $pin] arrival_max_rise] - [core_mean] - $offset}]
}

proc remove_trim {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# a pin that the tree left early gets the trim buffer that lands it nearest its plan, if any does better
set trims 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock == 1"] {
  set name [get_full_name $pin]
  set group [schedule_group $name]
  if {$group eq ""} {
    continue
  }
  set best [deviation $name $group]
  if {$best >= -$schedule_trim} {
    continue
  }
  set chosen ""
  foreach cell $trim_buffers {
    set tag trim_[incr trims]
    set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name $tag -net_name ${tag}_net]]
    estimate_parasitics -placement
    set trial [deviation $name $group]
    if {abs($trial) < abs($best)} {
      if {$chosen ne ""} {
        remove_trim $chosen
      }
      set best $trial
      set chosen $buffer
    } else {
      remove_trim $buffer
    }
    estimate_parasitics -placement
  }
  puts [format "schedule trim %s: %s, %.1f ps from plan" $name [expr {$chosen eq "" ? "none" : $chosen}] [deviation $name $group]]
}
report_scene_slack "after the tree"

# setup, then hold
set before_repair [instance_names]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
set hold_buffers [repair_hold $before_repair]
# hold buffers on long wires can break the slew limit
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
set report [open $report_dir/cts.txt w]
report_scene_slack "after repair" $report
report_cell_shares $report $hold_buffers
close $report
write_hold_buffers $build_dir/cts_hold_buffers.txt $hold_buffers

foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_${scene}_hold.rpt
}

save_stage cts
