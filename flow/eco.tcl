source flow/settings.tcl
source $schedule_file
source flow/stage_report.tcl
source flow/hold_margins.tcl
source flow/clock_slew.tcl
set ::clock_tree_built 1
load_scenes route [dict keys $mode_sdc] $repair_corners
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_spef $build_dir/route.spef
read_spef $route_spef
apply_hold_margins
set hold_buffers [read_hold_buffers $build_dir/route_hold_buffers.txt]
report_scene_slack "before the eco"

# the pin property gives the worst over every scene, so the arrival of one scene is read from its report
proc late_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk_core arrival at $pin in $scene"
  }
  return $late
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

proc drop_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

remove_fillers
global_route -start_incremental
set before_eco [instance_names]

# a group must land within tolerance of both its plan and the mean that the tree reached, so the aim is
# midway between them
set core {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set name [get_full_name $pin]
  # a spare flop's clock pin is tied low and carries no clock
  set clocks [get_property $pin clocks]
  if {[schedule_group $name] eq "" && $clocks ne "" && [lsearch [get_property $clocks name] clk_core] >= 0} {
    lappend core [late_arrival $name func_ss]
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$core] / [llength $core]}]
puts [format "clk_core mean of %d unscheduled sinks at SS %.1f ps" [llength $core] $core_mean]

# a bank clock pin more than this many ps ahead of its plan at SS gets the clock buffer that lands it nearest
# the aim; each trial times the two new nets by placement and the rest by extraction
set eco_trim 8
set trims {}
set trim_lines {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock == 1"] {
  set name [get_full_name $pin]
  set group [schedule_group $name]
  if {$group eq ""} {
    continue
  }
  set planned [planned_arrival $group SS]
  set aim [expr {($planned + $core_mean + [dict get $skew_schedule $group offset SS]) / 2}]
  set arrival [late_arrival $name func_ss]
  if {$arrival >= $planned - $eco_trim} {
    continue
  }
  set best $arrival
  set chosen ""
  foreach cell $clock_buffers {
    set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name eco_trial -net_name eco_trial_net]]
    set trial [late_arrival $name func_ss]
    set refused [trim_refused $cell [get_pins $name]]
    remove_trim $buffer
    if {abs($trial - $aim) < abs($best - $aim) && !$refused} {
      set best $trial
      set chosen $cell
    }
  }
  read_spef $route_spef
  lappend trims $name $chosen
  lappend trim_lines [format "eco trim %s: %s, %.1f ps, estimate %.1f, plan %.1f, aim %.1f" $name \
    [expr {$chosen eq "" ? "none" : $chosen}] $arrival $best $planned $aim]
}

# every trial took the wires off its pin's net, so each of those nets is routed again
set block [ord::get_db_block]
set touched {}
foreach {name cell} $trims {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lappend touched [$iterm getNet]
  if {$cell ne ""} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name eco_trim -net_name eco_trim_net
    lappend touched [$iterm getNet]
  }
}
foreach line $trim_lines {
  puts $line
}

# hold on the extracted wires, which the margin rests on alone: the route stage repairs hold only to -0.001 ps
# on the global routes, and detailed routing moves it by a few ps, most on the input-port paths whose margin the
# open timer's reading sets. Resizing keeps each cell's footprint, since every old cell stays where it stands.
report_scene_slack "before the hold eco"
set eco_hold [repair_hold [instance_names] $hold_margin -match_cell_footprint]
lappend hold_buffers {*}$eco_hold
foreach name $eco_hold {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
puts "hold buffers of the eco: [llength $eco_hold]"

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_eco [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach net $touched {
  drop_wire $net
}
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer
global_connect

# the database and the DEF go out ahead of extraction, which drops the router's patches
save_stage eco
write_verilog $build_dir/eco.v
write_hold_buffers $build_dir/eco_hold_buffers.txt $hold_buffers

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef

set drc_count 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set report [open $report_dir/eco.txt w]
foreach line $trim_lines {
  puts $report $line
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock == 1"] {
  set name [get_full_name $pin]
  if {[schedule_group $name] ne ""} {
    puts $report [format "%s: %.1f ps at SS after the eco" $name [late_arrival $name func_ss]]
  }
}
report_scene_slack "after the eco" $report
puts $report "router violations $drc_count"
report_cell_shares $report $hold_buffers

# hold after the eco's own routing, held to the margin in both modes; ECO_HOLD_FLOOR moves the bar alone
set hold_floor [env_or ECO_HOLD_FLOOR $hold_margin]
set hold_misses 0
foreach scene [scene_names] {
  set slack [sta::worst_slack -min -scene $scene]
  set verdict PASS
  if {$slack < $hold_floor} {
    set verdict FAIL
    incr hold_misses
  }
  puts $report [format "%s hold after the eco %s: %.1f ps, margin %g ps" $verdict $scene $slack $hold_floor]
}
close $report
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/eco_${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/eco_${scene}_hold.rpt
}
if {$hold_misses} {
  error "hold after the eco is under the margin of $hold_floor ps in $hold_misses scenes (reports/eco.txt)"
}
