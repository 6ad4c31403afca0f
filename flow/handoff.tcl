source flow/settings.tcl

set view [env_or HANDOFF_VIEW abstract]
set handoff_dir [env_or HANDOFF_DIR $build_dir/handoff]
set final_dir $build_dir/final
file mkdir $handoff_dir

proc schedule_arrivals {mode corner} {
  return [expr {$mode eq "func" ? "schedule_$corner.csv" : "schedule_${mode}_$corner.csv"}]
}

if {[regexp {^schedule_(?:(shift)_)?(SS|TT|FF)$} $view -> mode corner]} {
  # routed arrival of every scheduled pin at one mode and corner, under the project's constraints
  if {$mode eq ""} {
    set mode func
  }
  source $schedule_file
  read_db $final_dir/$design.odb
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_spef $final_dir/$design.spef
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $mode]

  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  set pins [get_pins -hierarchical -filter "is_register_clock == 1"]
  lappend pins {*}[get_pins -of_objects [get_cells $macros] -filter "is_clock == 1"]
  set rows {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set group [schedule_group $name]
    if {$group ne ""} {
      lappend rows [list $group $name [get_property $pin arrival_max_rise]]
    }
  }
  set rows [lsort -unique -index 1 $rows]
  set table [open [env_or SCHEDULE_WORK $build_dir/handoff_work]/[schedule_arrivals $mode $corner] w]
  puts $table "group,pin,achieved_ps"
  foreach row $rows {
    lassign $row group name arrival
    puts $table [format "%s,%s,%.1f" $group $name $arrival]
  }
  close $table
  puts "$mode $corner: [llength $rows] scheduled pins"
} elseif {$view eq "schedule"} {
  # every scheduled pin against its plan at each mode and corner, and the worst deviation of each group
  source $schedule_file
  set tolerance [env_or SCHEDULE_TOLERANCE $schedule_tolerance]
  set input_dir [env_or SCHEDULE_WORK $build_dir/handoff_work]
  set pins [open $handoff_dir/skew_schedule.csv.new w]
  set summary [open $handoff_dir/skew_schedule_summary.csv.new w]
  puts $pins "group,pin,mode,corner,planned_ps,achieved_ps,deviation_ps"
  puts $summary "group,mode,corner,pins,planned_ps,earliest_ps,latest_ps,worst_deviation_ps,worst_pin,tolerance_ps,result"
  set failures 0
  foreach {mode corner} {func SS func TT func FF shift SS shift TT shift FF} {
    set channel [open $input_dir/[schedule_arrivals $mode $corner]]
    gets $channel
    set rows [dict create]
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] group name arrival
      dict lappend rows $group [list $name $arrival]
    }
    close $channel
    dict for {group entry} $skew_schedule {
      set planned [planned_arrival $group $corner $mode]
      if {![dict exists $rows $group]} {
        puts "FAIL $group $mode $corner: no pin matches [dict get $entry pins]"
        incr failures
        continue
      }
      set arrivals {}
      set worst 0.0
      set worst_pin ""
      foreach row [lsort -dictionary -index 0 [dict get $rows $group]] {
        lassign $row name arrival
        set deviation [expr {$arrival - $planned}]
        puts $pins [format "%s,%s,%s,%s,%.1f,%.1f,%.1f" $group $name $mode $corner $planned $arrival $deviation]
        lappend arrivals $arrival
        if {$worst_pin eq "" || abs($deviation) > abs($worst)} {
          set worst $deviation
          set worst_pin $name
        }
      }
      set pass [expr {abs($worst) <= $tolerance}]
      if {!$pass} {
        incr failures
      }
      set result [expr {$pass ? "PASS" : "FAIL"}]
      puts $summary [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%s,%g,%s" $group $mode $corner [llength $arrivals] $planned \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst $worst_pin $tolerance $result]
      puts [format "%s %s %s %s: %d pins, %.1f to %.1f ps, plan %.1f, worst deviation %+.1f ps at %s, tolerance %g" \
        $result $group $mode $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        $planned $worst $worst_pin $tolerance]
    }
  }
  close $pins
  close $summary

  # a schedule that misses its plan is kept beside the hand-off under .new, for reading only
  if {$failures} {
    error "$failures groups missed the schedule's tolerance of $tolerance ps"
  }
  file rename -force $handoff_dir/skew_schedule.csv.new $handoff_dir/skew_schedule.csv
  file rename -force $handoff_dir/skew_schedule_summary.csv.new $handoff_dir/skew_schedule_summary.csv
} elseif {$view eq "abstract"} {
  # abstract of the routed block
  read_db $final_dir/$design.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

  # the grid's pins are on M9 only, so its M8 straps become pins as well, and the top can join the mesh on both
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    set pin_layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level && [$layer getName] ni $pin_layers} {
          lappend straps $box
        }
      }
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $straps {
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus FIRM
    puts "$name: [llength $straps] straps above $top_signal_layer added to the pins"
  }

  set raw_lef $handoff_dir/$design.lef.raw
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # keep obstructions up to the top signal layer, since above it the block holds only its supply pins
  set input [open $raw_lef]
  set output [open $handoff_dir/$design.lef w]
  set in_obstruction 0
  set keep 1
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set keep [expr {[[$tech findLayer $name] getRoutingLevel] <= $top_level}]
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $raw_lef
} elseif {[regexp {^(?:(shift)_)?(SS|TT|FF)$} $view -> mode corner]} {
  # timing model of one mode and corner, with only that corner's cells loaded
  set name [expr {$mode eq "" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
  read_db $final_dir/$design.odb
  foreach loaded [env_or VIEW_CORNERS $corner] {
    foreach lib [cell_libs $loaded] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc [env_or VIEW_SDC $build_dir/handoff_work/[expr {$mode eq "" ? "func" : $mode}]_views.sdc]
  read_spef $final_dir/$design.spef

  # the router's timer must time the views as sign-off does, and its own settings for that are kept with the tools
  set hook [env_or VIEW_HOOK ""]
  if {$hook ne ""} {
    source $hook
  }
  report_checks -path_delay min_max -format end
  write_timing_model -library_name $name $handoff_dir/$name.lib
} else {
  error "no hand-off view $view"
}
