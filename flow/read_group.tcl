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

# the clock gate of each bank's scheduled pins
set schedule_gates {
  bank_read u_ram.u_read_gate.u_icg
  bank_write u_ram.u_write_gate.u_icg
  bank_loop u_forward_gate.u_icg
}

proc group_deviation {pins group mean} {
  set latest -Inf
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$latest - $mean - [dict get $::skew_schedule $group offset SS]}]
}

# a bank's gate whose pins land more than a third of the tolerance late takes its clock one tree level higher
# while that brings them nearer their plan
proc raise_late_gates {} {
  set block [ord::get_db_block]
  set mean [core_mean]
  set groups [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set group [schedule_group $name]
    if {$group ne "" && [regexp {^((?:[A-Za-z0-9_]+\.)?g_bank\[[0-9]+\])\.} $name -> bank]} {
      dict lappend groups "$group $bank" $pin
    }
  }
  # a raised gate loads the net above it, which moves the banks already done, so the banks are taken again
  # until none moves
  set moved 0
  for {set pass 1} {$pass <= $::tree_raise_passes} {incr pass} {
    set moved 0
    dict for {key pins} $groups {
      if {$::tree_mean_reread} {
        set mean [core_mean]
      }
      incr moved [raise_gate $block $key $pins $mean $pass]
    }
    if {!$moved} {
      break
    }
  }
  if {$moved} {
    set message "$moved gates still moved in pass $::tree_raise_passes, the last that TREE_RAISE_PASSES allows"
    if {$::tree_mean_reread} {
      error $message
    }
    puts "WARNING $message"
  }
}

proc raise_gate {block key pins mean pass} {
  lassign $key group bank
  set gate_path [dict get $::schedule_gates $group]
  set gate [$block findInst [string map {\[ \\\[ \] \\\]} "$bank.u_bank.$gate_path"]]
  if {$gate eq "NULL"} {
    error "no gate $gate_path in $bank for $group"
  }
  set clock_pin [$gate findITerm CLK]
  set best [group_deviation $pins $group $mean]
  set levels 0
  while {$best > $::schedule_tolerance / 3.0} {
    set current [$clock_pin getNet]
    set driver [net_driver $current]
    if {$driver eq "" || ![clock_buffer $driver]} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set trial_mean $mean
    if {$::tree_mean_reread} {
      set trial_mean [core_mean]
    }
    set trial [group_deviation $pins $group $trial_mean]
    if {abs($trial) >= abs($best)} {
      $clock_pin disconnect
      $clock_pin connect $current
      estimate_parasitics -placement
      break
    }
    set best $trial
    set mean $trial_mean
    incr levels
  }
  puts [format "pass %d, %s gate of %s: %d levels up, %.1f ps from plan" $pass $group $bank $levels $best]
  return [expr {$levels > 0}]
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
proc trim_scheduled_pins {} {
  set trims 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set group [schedule_group $name]
    if {$group eq ""} {
      continue
    }
    set best [deviation $name $group]
    if {$best >= -$::schedule_trim} {
      continue
    }
    set chosen ""
    foreach cell $::trim_buffers {
      set tag trim_[incr trims]
      set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name $tag -net_name ${tag}_net]]
      estimate_parasitics -placement
      set trial [deviation $name $group]
      if {abs($trial) < abs($best) && ![trim_refused $cell [get_pins $name]]} {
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
}

# a bank's forward registers, which no trim at a macro pin reaches, get one buffer ahead of the group when the
# gate above them left them early
proc trim_loop_groups {} {
  set mean [core_mean]
  set banks [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    if {[schedule_group $name] eq "bank_loop" && [regexp {^((?:[A-Za-z0-9_]+\.)?g_bank\[[0-9]+\])\.} $name -> bank]} {
      dict lappend banks $bank $pin
    }
  }
  set trims 0
  dict for {bank pins} $banks {
    set best [group_deviation $pins bank_loop $mean]
    if {$best >= -$::schedule_trim} {
      continue
    }
    set chosen ""
    foreach cell $::trim_buffers {
      set tag loop_trim_[incr trims]
      set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $tag -net_name ${tag}_net]]
      estimate_parasitics -placement
      set trial [group_deviation $pins bank_loop $mean]
      if {abs($trial) < abs($best) && ![trim_refused $cell $pins]} {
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
    puts [format "loop trim %s: %s, %.1f ps from plan" $bank [expr {$chosen eq "" ? "none" : $chosen}] $best]
  }
}

# every scheduled group against its plan by the stage's own estimate, so that a miss shows before routing
proc group_deviation_lines {} {
  set mean [core_mean]
  set groups [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set group [schedule_group $name]
    if {$group ne "" && [regexp {^((?:[A-Za-z0-9_]+\.)?g_bank\[[0-9]+\])\.} $name -> bank]} {
      dict lappend groups "$group $bank" $pin
    }
  }
  set lines {}
  set outside 0
  dict for {key pins} $groups {
    lassign $key group bank
    set deviation [group_deviation $pins $group $mean]
    set verdict within
    if {abs($deviation) > $::schedule_tolerance} {
      set verdict OUTSIDE
      incr outside
    }
    lappend lines [format "%s %s of %s: %+.1f ps from plan" $verdict $group $bank $deviation]
  }
  lappend lines [format "%s%d of %d groups outside the %g ps tolerance after the tree, mean of the other clk_core sinks %.1f ps" \
    [expr {$outside ? "WARNING " : ""}] $outside [dict size $groups] $::schedule_tolerance $mean]
  return $lines
}
