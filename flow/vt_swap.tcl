source flow/settings.tcl
source flow/stage_report.tcl
source flow/hold_margins.tcl
if {!$vt_swap} {
  error "the threshold swap runs only with VT_SWAP=1"
}
set ::clock_tree_built 1
load_scenes eco [dict keys $mode_sdc] $repair_corners
source $platform/setRC.tcl
read_spef $build_dir/eco.spef
apply_hold_margins
set hold_buffers [read_hold_buffers $build_dir/eco_hold_buffers.txt]
set block [ord::get_db_block]
set db [ord::get_db]

proc leakage {scene} {
  sta::redirect_string_begin
  report_power -scene $scene
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> watts]} {
    error "no total in the power report of $scene"
  }
  return [expr {$watts * 1e3}]
}

proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc scene_slacks {} {
  set slacks [dict create]
  foreach scene [scene_names] {
    dict set slacks $scene [list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  return $slacks
}

set report_lines {}
proc note {line} {
  lappend ::report_lines $line
  puts $line
}

report_scene_slack "before the swap"
set slacks_before [scene_slacks]
set violations_before [limit_violations]
set leakage_before [leakage func_ss]

proc clock_cell {name master} {
  return [expr {[string match ICG* $master] || [regexp {^(clkbuf_|clkload|trim_|loop_trim_|eco_trim)} $name]
    || [regexp {u_clkmux_[a-z]+\.} $name]}]
}

# worst setup slack over the cell's pins, so of every path through it
proc cell_slack {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc twin {stem flavour} {
  return [lindex [get_lib_cells */${stem}$flavour] 0]
}

# standard cells in SLVT
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![physical_only $master] && [regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} {
    lappend slvt [list [$inst getName] $stem [$master getName] $inst]
  }
}

# cells with a pin in the clock network of any clock, in either mode: buffers, gates, multiplexers, trims and the
# registers and macros that the clocks reach
set clock_cells [dict create]
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  foreach cell $slvt {
    lassign $cell name stem master_name
    if {[clock_cell $name $master_name]} {
      dict set clock_cells $name 1
      continue
    }
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin clocks] ne ""} {
        dict set clock_cells $name 1
        break
      }
    }
  }
}
set_mode [lindex [dict keys $mode_sdc] 0]

# data cells on a timed path with both twins in the kit, most slack first. Spares and ties are dont_touch or
# untimed, and the kit's flavours share every footprint, so a swap moves no wire.
set candidates {}
foreach cell $slvt {
  lassign $cell name stem master_name inst
  if {[dict exists $clock_cells $name] || [$inst isDoNotTouch]} {
    continue
  }
  set master [$inst getMaster]
  set usable 1
  foreach flavour $vt_swap_flavours {
    set other [$db findMaster $stem$flavour]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
        || [twin $stem $flavour] eq ""} {
      set usable 0
    }
  }
  set slack [cell_slack $name]
  if {!$usable || $slack eq "" || $slack < $vt_swap_setup_margin} {
    continue
  }
  lappend candidates [list $name $stem $slack $master_name]
}
set candidates [lsort -real -decreasing -index 2 $candidates]
note [format "SLVT cells %d, %d of them on a clock network, %d data cells with %g ps of setup slack or more" \
  [llength $slvt] [dict size $clock_cells] [llength $candidates] $vt_swap_setup_margin]

# each flavour in turn: a cell keeps it when every path through it still has the margin, and a later flavour
# is tried only on the cells that took the one before
set original [dict create]
set previous ""
foreach flavour $vt_swap_flavours {
  set taken 0
  foreach candidate $candidates {
    lassign $candidate name stem slack master_name
    if {$previous ne "" && ![string match *_$previous [get_property [get_cells $name] ref_name]]} {
      continue
    }
    set current [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] [twin $stem $flavour]
    if {[cell_slack $name] < $vt_swap_setup_margin} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$current] 0]
      continue
    }
    if {![dict exists $original $name]} {
      dict set original $name $master_name
    }
    incr taken
  }
  note "cells taken to $flavour: $taken"
  set previous $flavour
}

# the database's names keep the escapes of the netlist, which the timer's names drop
proc db_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}

proc path_cells {paths} {
  set names [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [db_name [get_cells -of_objects $pin]]
      if {[dict exists $::original $name]} {
        dict set names $name 1
      }
    }
  }
  return [dict keys $names]
}

proc restore {names} {
  foreach name $names {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $::original $name]] 0]
    dict unset ::original $name
  }
}

# a swap also changes the load on the cell's drivers and the slew at its loads, so every scene is read again:
# the swapped cells on a path under the margin return to SLVT, as do those on a hold path under the eco's margin
# or driving a pin over its slew, capacitance or fanout limit
set restored 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set back {}
  set late_paths 0
  set early_paths 0
  foreach scene [scene_names] {
    lassign [dict get $slacks_before $scene] setup hold
    set setup_floor [expr {min($vt_swap_setup_margin, $setup)}]
    set hold_floor [expr {min($hold_margin, $hold)}]
    set late [find_timing_paths -path_delay max -scenes $scene -slack_max [expr {$setup_floor - 0.001}] \
      -group_path_count 100000 -endpoint_path_count 1]
    set early [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$hold_floor - 0.001}] \
      -group_path_count 100000 -endpoint_path_count 1]
    lappend back {*}[path_cells $late] {*}[path_cells $early]
    incr late_paths [llength $late]
    incr early_paths [llength $early]
  }
  if {[limit_violations] ne $violations_before} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
      } else {
        lappend back [db_name [get_cells -of_objects $pin]]
      }
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend back [db_name [get_cells -of_objects $driver]]
      }
    }
    set back [lmap name $back {expr {[dict exists $original $name] ? $name : [continue]}}]
  }
  set back [lsort -unique $back]
  if {![llength $back]} {
    break
  }
  restore $back
  incr restored [llength $back]
  note "read $pass: $late_paths setup and $early_paths hold paths under their floor, [llength $back] cells back to SLVT"
}
note "cells returned to SLVT after the whole timing was read again: $restored"

# swapped cells, read by make check-vt-swap
set channel [open $report_dir/vt_swap_cells.csv w]
puts $channel "instance,from,to,setup_slack_ps"
foreach name [lsort [dict keys $original]] {
  puts $channel [format "%s,%s,%s,%.1f" $name [dict get $original $name] [get_property [get_cells $name] ref_name] [cell_slack $name]]
}
close $channel

set leakage_after [leakage func_ss]
set violations_after [limit_violations]
set report [open $report_dir/vt_swap.txt w]
foreach line $report_lines {
  puts $report $line
}
puts $report [format "cells swapped: %d; leakage at SS in the timer %.3f mW before, %.3f mW after" \
  [dict size $original] $leakage_before $leakage_after]
report_scene_slack "after the swap" $report
report_cell_shares $report $hold_buffers

# setup in every scene to the margin or to its own figure before the swap where that was lower, hold to the eco's
# margin, and no new limit violation
set misses 0
foreach scene [scene_names] {
  lassign [dict get $slacks_before $scene] setup_before hold_before
  set setup_floor [expr {min($vt_swap_setup_margin, $setup_before)}]
  set hold_floor [expr {min($hold_margin, $hold_before)}]
  set setup [sta::worst_slack -max -scene $scene]
  set hold [sta::worst_slack -min -scene $scene]
  foreach {kind slack floor before} [list setup $setup $setup_floor $setup_before hold $hold $hold_floor $hold_before] {
    set verdict [expr {$slack >= $floor ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr misses
    }
    puts $report [format "%s %s after the swap %s: %.1f ps, %.1f before, floor %.1f ps" $verdict $kind $scene $slack $before $floor]
  }
}
set verdict [expr {$violations_after eq $violations_before ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr misses
}
puts $report "$verdict slew, capacitance and fanout violations: $violations_after, before $violations_before"
close $report

# the kit's flavours share their footprints, so the routed wires stand; the database and the DEF go out ahead of
# extraction, which drops the router's patches
save_stage vt_swap
write_verilog $build_dir/vt_swap.v
write_hold_buffers $build_dir/vt_swap_hold_buffers.txt $hold_buffers
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/vt_swap.spef

foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/vt_swap_${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/vt_swap_${scene}_hold.rpt
}
if {$misses} {
  error "the threshold swap left $misses checks under their floor (reports/vt_swap.txt)"
}
