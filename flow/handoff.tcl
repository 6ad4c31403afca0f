source flow/settings.tcl

set view [env_or HANDOFF_VIEW abstract]
set handoff_dir [env_or HANDOFF_DIR $build_dir/handoff]
set final_dir $build_dir/final
file mkdir $handoff_dir

# skew schedule with the routed arrivals of each group
if {$view eq "schedule"} {
  source flow/skew_schedule.tcl
  set table [open $handoff_dir/skew_schedule.csv w]
  puts $table "group,pins,corner,offset_ps,planned_ps,sinks,routed_min_ps,routed_max_ps"
  foreach corner {SS TT FF} {
    set arrivals [dict create]
    set channel [open $report_dir/eco_clock_func_[string tolower $corner].csv]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] pin clock group late
      if {$group ne ""} {
        dict lappend arrivals $group $late
      }
    }
    close $channel
    dict for {group entry} $skew_schedule {
      if {![dict exists $arrivals $group]} {
        error "no routed sink of $group at $corner"
      }
      set values [lsort -real [dict get $arrivals $group]]
      puts $table [join [list $group "\"[dict get $entry pins]\"" $corner [dict get $entry offset $corner] \
        [planned_arrival $group $corner] [llength $values] [lindex $values 0] [lindex $values end]] ,]
    }
  }
  close $table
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
} else {
  # timing model of one corner, with only that corner's cells loaded
  read_db $final_dir/$design.odb
  foreach lib [concat [cell_libs $view] $macro_libs] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc [env_or VIEW_SDC $build_dir/handoff_work/func_views.sdc]
  read_spef $final_dir/$design.spef
  report_checks -path_delay min_max -format end
  write_timing_model -library_name ${design}_$view $handoff_dir/${design}_$view.lib
}
