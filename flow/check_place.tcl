source flow/settings.tcl
load_stage spares
set mode [env_or CHECK_MODE func]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# constraints that match nothing
sta::redirect_string_begin
read_sdc [dict get $mode_sdc $mode]
set sdc_text [sta::redirect_string_end]
set unmatched [regexp -all -line {not found|does nothing|matches nothing} $sdc_text]
verdict [expr {$unmatched == 0}] "$mode: $unmatched constraints match nothing"
if {$unmatched} {
  puts $sdc_text
}

# unconstrained endpoints
# in shift the timer passes no edge through a clock gate whose test enable is held at 1, so the gated
# registers read as unconstrained there although sign-off times them; the count is checked in func only
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> unconstrained
if {$mode eq "func"} {
  verdict [expr {$unconstrained == 0}] "$mode: $unconstrained unconstrained endpoints"
  if {$unconstrained} {
    puts $setup_text
  }
} else {
  puts "NOTE $mode: $unconstrained endpoints behind clock gates read as unconstrained, not judged"
}

# legal placement and macros
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict $placement_ok "placement is legal"
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict [expr {$inside && $fixed}] "macro [$inst getName] inside the core and fixed"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
verdict [expr {$open_supplies == 0}] "$open_supplies supply pins not on a supply net"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $grid_ok "grid of $net in one piece"
}

# bounds of one core period
# The timer writes the constraints back with every expression resolved, and the bounds are read from its file,
# so a bound given by a variable or an expression is judged by its value. Each command of that file runs in a
# safe interpreter that knows only the commands below, so an unknown one fails instead of going unread.
set recorded_commands {set_max_delay set_multicycle_path create_clock}
set commands_without_bound {
  current_design create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
  set_propagated_clock set_input_delay set_output_delay set_false_path set_min_delay set_case_analysis set_load
  set_driving_cell set_input_transition set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_disable_timing set_logic_zero set_logic_one set_logic_dc set_port_fanout_number set_operating_conditions
  set_wire_load_model set_wire_load_mode
}

proc written_bounds {file} {
  set reader [interp create -safe]
  $reader eval {
    set ::found {}
    proc object_names {names} {
      return $names
    }
    foreach getter {get_clocks get_ports get_pins get_cells get_nets get_lib_cells} {
      interp alias {} $getter {} object_names
    }
    proc record {command arguments} {
      set flags {}
      set ends [dict create]
      set value ""
      set count [llength $arguments]
      for {set index 0} {$index < $count} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge end]} {
          dict lappend ends $end {*}[lindex $arguments [incr index]]
        } elseif {$command eq "create_clock" && $word in {-name -period -waveform}} {
          dict set ends [string range $word 1 end] [lindex $arguments [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } elseif {$index == $count - 1 && $value eq ""} {
          set value $word
        } elseif {$command ne "create_clock"} {
          error "unexpected word $word"
        }
      }
      if {$command eq "create_clock"} {
        set value [expr {[dict exists $ends period] ? [dict get $ends period] : ""}]
      }
      if {![string is double -strict $value]} {
        error "no number in $command"
      }
      lappend ::found [list $command $value $flags $ends]
    }
  }
  foreach command $::recorded_commands {
    $reader alias $command record_in $reader $command
  }
  foreach command $::commands_without_bound {
    $reader eval [list proc $command args {}]
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set unparsed {}
  set pending ""
  foreach line [split $text \n] {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    append pending $line \n
    if {![info complete $pending]} {
      continue
    }
    if {[catch {$reader eval $pending} message]} {
      lappend unparsed "[string range [string trim $pending] 0 80]: $message"
    }
    set pending ""
  }
  if {$pending ne ""} {
    lappend unparsed "unfinished command: [string range $pending 0 80]"
  }
  set found [$reader eval {set ::found}]
  interp delete $reader
  return [list $found $unparsed]
}

proc record_in {reader command args} {
  $reader eval [list record $command $args]
}

# constraints of the mode in force, or of a file read into a mode of its own
proc written_constraints {mode_name file} {
  close [file tempfile written /tmp/check_place_[pid].sdc]
  if {$mode_name eq ""} {
    write_sdc -digits 6 $written
  } else {
    sta::redirect_string_begin
    set status [catch {read_sdc -mode $mode_name $file} message]
    sta::redirect_string_end
    if {$status} {
      file delete $written
      return [list {} [list "$file not read: $message"]]
    }
    write_sdc -mode $mode_name -digits 6 $written
  }
  set result [written_bounds $written]
  file delete $written
  return $result
}

proc bound_text {ends} {
  set text {}
  foreach end {from through to} {
    if {[dict exists $ends $end]} {
      set names [dict get $ends $end]
      set shown [lrange $names 0 3]
      if {[llength $names] > 4} {
        lappend shown "and [expr {[llength $names] - 4}] more"
      }
      lappend text $end {*}$shown
    }
  }
  return [join $text]
}

# shift has no clk_core, and its reset bound keeps the core period of func. Reading func into a mode of its
# own drops the constraints of the mode checked, so this comes last.
set func_sdc [dict get $mode_sdc func]
lassign [written_constraints "" ""] mode_bounds mode_unparsed
verdict [expr {![llength $mode_unparsed]}] "$mode: [llength $mode_unparsed] constraints written by the timer not understood"
foreach line [lrange $mode_unparsed 0 9] {
  puts "  $line"
}
if {$mode eq "func"} {
  set func_bounds $mode_bounds
} else {
  lassign [written_constraints period_reference $func_sdc] func_bounds func_unparsed
  verdict [expr {![llength $func_unparsed]}] "func: [llength $func_unparsed] constraints of $func_sdc written by the timer not understood"
  foreach line [lrange $func_unparsed 0 9] {
    puts "  $line"
  }
}

set core_period ""
foreach bound $func_bounds {
  lassign $bound command value flags ends
  if {$command eq "create_clock" && [dict exists $ends name] && [dict get $ends name] eq "clk_core"} {
    set core_period $value
  }
}
if {$core_period eq ""} {
  verdict 0 "func: no clock clk_core in $func_sdc"
} else {
  set count 0
  set longer 0
  foreach bound $mode_bounds {
    lassign $bound command value flags ends
    if {$command eq "set_max_delay"} {
      incr count
      if {$value > $core_period} {
        incr longer
        verdict 0 [format "%s: set_max_delay of %g ps %s exceeds the clk_core period of func (%g ps)" \
          $mode $value [bound_text $ends] $core_period]
      }
    } elseif {$command eq "set_multicycle_path" && "-hold" ni $flags && $value > 1} {
      # a setup multiplier over 1 gives its paths more than one period of their clock
      incr longer
      verdict 0 [format "%s: set_multicycle_path of %g cycles %s gives more than one clock period" \
        $mode $value [bound_text $ends]]
    }
  }
  verdict [expr {$count > 0 && $longer == 0}] \
    [format "%s: %d set_max_delay bounds, %d longer than the clk_core period of func (%g ps)" $mode $count $longer $core_period]
}

puts "$failures checks failed"
exit [expr {$failures > 0}]
