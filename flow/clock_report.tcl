source flow/settings.tcl
source $schedule_file

set stage [env_or CLOCK_STAGE cts]
set mode [env_or CLOCK_MODE func]
set corner [env_or CLOCK_CORNER SS]
set tolerance [env_or SCHEDULE_TOLERANCE $schedule_tolerance]
set skew_limit [env_or UNSCHEDULED_SKEW_LIMIT $unscheduled_skew_limit]

# one mode and one corner a session, because a pin's arrival is the worst over every scene loaded
set ::clock_tree_built 1
load_scenes $stage [list $mode] [list $corner]
source $platform/setRC.tcl
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# every sink: register clock pins and the macros' clock pins, wclk included, which launches nothing
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set sink_pins [get_pins -hierarchical -filter "is_register_clock == 1"]
lappend sink_pins {*}[get_pins -of_objects [get_cells $macros] -filter "is_clock == 1"]
set sinks {}
set seen [dict create]
foreach pin $sink_pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  # a spare flop's clock pin is tied low and carries no clock
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    continue
  }
  foreach clock [get_property $clocks name] {
    lappend sinks [list $name $clock [schedule_group $name] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

set tag ${stage}_clock_${mode}_[string tolower $corner]
set table [open $report_dir/$tag.csv w]
puts $table "pin,clock,group,late_ps,early_ps"
foreach sink $sinks {
  lassign $sink name clock group late early
  puts $table "$name,$clock,$group,[format %.1f $late],[format %.1f $early]"
}
close $table

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set failures 0
set report [open $report_dir/$tag.txt w]
proc line {pass text} {
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr ::failures
  }
  puts $::report "$verdict $text"
  puts "$verdict $text"
}
puts $report "# $stage, mode $mode, corner $corner: latest rising arrival at each sink in ps, derates included"

# insertion and skew by clock, for every clock of the mode
set clocks [lsort -unique [concat [lmap clock [all_clocks] {get_name $clock}] [lmap sink $sinks {lindex $sink 1}]]]
set unscheduled_mean [dict create]
foreach clock $clocks {
  set all {}
  set unscheduled {}
  foreach sink $sinks {
    lassign $sink name sink_clock group late
    if {$sink_clock ne $clock} {
      continue
    }
    lappend all $late
    if {$group eq ""} {
      lappend unscheduled $late
    }
  }
  if {![llength $all]} {
    line 0 "$clock reaches no sink"
    continue
  }
  lassign [summary $all] count low mean high
  line [expr {$high <= $insertion_limit}] [format "%s insertion: %d sinks, min %.1f mean %.1f max %.1f, limit %.0f" \
    $clock $count $low $mean $high $insertion_limit]
  if {$corner eq "SS"} {
    line [expr {$mean <= $planned_mean_insertion}] [format "%s mean insertion %.1f, plan at most %.0f" \
      $clock $mean $planned_mean_insertion]
  }
  if {![llength $unscheduled]} {
    continue
  }
  lassign [summary $unscheduled] count low mean high
  dict set unscheduled_mean $clock $mean
  line [expr {$high - $low <= $skew_limit}] [format "%s skew among %d unscheduled sinks: %.1f (%.1f to %.1f), limit %.0f" \
    $clock $count [expr {$high - $low}] $low $high $skew_limit]
}

# the schedule in every mode: each scheduled sink against its planned arrival, whichever clock reaches it,
# and, for reading only, against the mean that its clock's tree reached
set scheduled_clocks {}
foreach sink $sinks {
  if {[lindex $sink 2] ne ""} {
    lappend scheduled_clocks [lindex $sink 1]
  }
}
foreach clock [lsort -unique $scheduled_clocks] {
  if {![dict exists $unscheduled_mean $clock]} {
    continue
  }
  puts $report [format "NOTE %s mean of unscheduled sinks %.1f, planned %.1f" \
    $clock [dict get $unscheduled_mean $clock] [dict get $planned_mean $mode $corner]]
}
dict for {group entry} $skew_schedule {
  set values {}
  set relative 0.0
  foreach sink $sinks {
    lassign $sink name clock sink_group late
    if {$sink_group eq $group} {
      lappend values $late
      if {[dict exists $unscheduled_mean $clock]} {
        set target [expr {[dict get $unscheduled_mean $clock] + [dict get $entry offset $corner]}]
        set relative [expr {max($relative, abs($late - $target))}]
      }
    }
  }
  if {[llength $values] == 0} {
    line 0 "$group: no sink matches [dict get $entry pins]"
    continue
  }
  lassign [summary $values] count low mean high
  set planned [planned_arrival $group $corner $mode]
  set deviation [expr {max(abs($low - $planned), abs($high - $planned))}]
  line [expr {$deviation <= $tolerance}] [format "%s: %d sinks, %.1f to %.1f, plan %.1f, worst deviation %.1f, tolerance %.0f (%.1f from the tree's mean)" \
    $group $count $low $high $planned $deviation $tolerance $relative]
}

puts $report "failures $failures"
close $report
if {$failures && [env_or CLOCK_CHECK 1]} {
  error "$failures clock checks failed in $tag"
}
