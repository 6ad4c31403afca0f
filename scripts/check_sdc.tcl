source flow/settings.tcl

set view [env_or SDC_VIEW func_SS]
lassign [split $view _] mode corner
set side [env_or SDC_SIDE handoff]
set view_dir [env_or VIEW_DIR $build_dir/handoff]
set work_dir [env_or SDC_WORK $build_dir/handoff_work/sdc]
set default_sdc [expr {$side eq "project" ? [dict get $mode_sdc $mode] : "$view_dir/$view.sdc"}]
set sdc [env_or SDC_CHECKED $default_sdc]
set timing_file [env_or SDC_TIMING $work_dir/${view}_$side.txt]
set tolerance 0.01
set failures 0
file mkdir [file dirname $timing_file]

proc check {name pass detail} {
  if {$pass} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc listed {items} {
  if {[llength $items]} {
    return ", wrong: [lrange $items 0 9]"
  }
  return ""
}

proc finish {} {
  puts "failures $::failures"
  if {$::failures} {
    error "$::failures constraint checks failed"
  }
}

# the chip reads these without the sign-off install, so no line may read another file
if {$side eq "handoff"} {
  set channel [open $sdc]
  set number 0
  set sourcing {}
  set variables {}
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {(^|[;\[\{])\s*(source|package\s+require|load)\s} $line]} {
      lappend sourcing "line $number"
    }
    # an object's name may hold a $ of its own
    regsub -all {(get_\w+)\s+\{[^{}]*\}} $line {\1} bare
    if {![regexp {^\s*#} $line] && [regexp {\$|\menv\M} $bare]} {
      lappend variables "line $number"
    }
  }
  close $channel
  check sdc_plain [expr {![llength $sourcing]}] "no line of [file tail $sdc] reads another file[listed $sourcing]"
  check sdc_plain [expr {![llength $variables]}] "no command of [file tail $sdc] reads a variable[listed $variables]"
}

# routed netlist and parasitics at one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/$design.spef

# the project's constraints count from the built tree. The hand-off ones must stand without the flag and
# without any file that they could source.
if {$side eq "project"} {
  set ::clock_tree_built 1
} else {
  rename ::source ::check_sdc_source
  proc ::source {args} {
    error "the constraints source [lindex $args end]"
  }
}
# a chip session reads them with none of the project's variables in its environment
set saved_env [array get ::env]
if {$side ne "project"} {
  array unset ::env
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
array set ::env $saved_env
if {$side ne "project"} {
  rename ::source {}
  rename ::check_sdc_source ::source
}
puts -nonewline $messages
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
if {$status} {
  lappend complaints $message
}
check sdc_read [expr {![llength $complaints]}] "[file tail $sdc] read without a warning or an error[listed $complaints]"
if {$status} {
  finish
}

# clocks, and the worst setup and hold slack through every port that is not a clock source
set clock_ports {}
set timing [dict create]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set object [get_clocks $clock]
  set sources [lsort [lmap source [get_property $object sources] {get_full_name $source}]]
  lappend clock_ports {*}$sources
  set waveform [lmap edge [$object waveform] {format %.3f [sta::time_sta_ui $edge]}]
  dict set timing "clock $clock" [list [get_property $object period] $waveform $sources [get_property $object is_propagated]]
}
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property [get_ports $port] $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks [format %.3f $slack]
    } else {
      lappend slacks none
    }
  }
  dict set timing "port $port" $slacks
}
foreach delay {max min} {
  dict set timing "design $delay" [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}
set channel [open $timing_file w]
dict for {key value} $timing {
  puts $channel "$key\t$value"
}
close $channel

# the same timing as under the project's constraints
set reference_file [env_or SDC_REFERENCE ""]
if {$reference_file ne ""} {
  set reference [dict create]
  set channel [open $reference_file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] key value
    dict set reference $key $value
  }
  close $channel

  set wrong_clocks {}
  set wrong_ports {}
  set constrained 0
  set worst 0.0
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $timing]]] {
    if {![dict exists $reference $key] || ![dict exists $timing $key]} {
      lappend wrong_ports "[regsub {^port } $key {}] (in one session only)"
      continue
    }
    set expected [dict get $reference $key]
    set found [dict get $timing $key]
    if {[string match "clock *" $key]} {
      if {$found ne $expected} {
        lappend wrong_clocks "[lindex $key 1]: $found, project $expected"
      }
      continue
    }
    foreach value $found other $expected {
      if {$value eq "none" || $other eq "none"} {
        set same [expr {$value eq $other}]
      } else {
        set worst [expr {max($worst, abs($value - $other))}]
        set same [expr {abs($value - $other) <= $tolerance}]
        incr constrained
      }
      if {!$same} {
        lappend wrong_ports "[regsub {^port } $key {}]: $found, project $expected"
        break
      }
    }
  }
  set clock_count [llength [lsearch -all [dict keys $reference] "clock *"]]
  set port_count [llength [lsearch -all [dict keys $reference] "port *"]]
  check sdc_clocks [expr {![llength $wrong_clocks]}] \
    "$clock_count clocks with the period, waveform, source and propagation of the project's[listed $wrong_clocks]"
  check sdc_timing [expr {![llength $wrong_ports] && $constrained > 0}] \
    [format "%d ports and the design's worst slack, %d setup and hold slacks compared, each within %.2f ps of the project's (worst difference %.3f ps)%s" \
      $port_count $constrained $tolerance $worst [listed $wrong_ports]]
}
finish
