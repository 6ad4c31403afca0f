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

# a read gate that still lands late takes its clock one tree level higher while rclk stays within one trim
# buffer of its plan, which the trim then takes up
proc raise_read_gates {} {
  set block [ord::get_db_block]
  foreach pin [get_pins -hierarchical */rclk] {
    set name [get_full_name $pin]
    if {[schedule_group $name] ne "bank_read"} {
      continue
    }
    set gate [$block findInst [string map {\[ \\\[ \] \\\] u_macro/rclk u_read_gate.u_icg} $name]]
    if {$gate eq "NULL"} {
      error "no read gate ahead of $name"
    }
    set clock_pin [$gate findITerm CLK]
    set best [deviation $name bank_read]
    set levels 0
    while {$best > 0} {
      set current [$clock_pin getNet]
      set driver [net_driver $current]
      if {$driver eq "" || ![clock_buffer $driver]} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect [[$driver findITerm A] getNet]
      estimate_parasitics -placement
      set trial [deviation $name bank_read]
      if {$trial >= $best || $trial < -$::read_raise_floor} {
        $clock_pin disconnect
        $clock_pin connect $current
        estimate_parasitics -placement
        break
      }
      set best $trial
      incr levels
    }
    puts [format "read gate %s: %d levels up, %.1f ps from plan" [$gate getName] $levels $best]
  }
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
}
