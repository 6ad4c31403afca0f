source flow/settings.tcl

set view [env_or VIEW_CHECK lef]
set view_dir [env_or VIEW_DIR $build_dir/handoff]
set work_dir [env_or VIEW_WORK $build_dir/handoff_work]
set netlist_file [env_or VIEW_NETLIST $view_dir/$design.v]
set lef_file [env_or VIEW_LEF $view_dir/$design.lef]
set def_file [env_or VIEW_DEF $build_dir/final/$design.def]
set failures 0

proc check {name pass detail} {
  if {$pass} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc listed {names} {
  if {[llength $names]} {
    return ", missing or wrong: [lrange $names 0 9]"
  }
  return ""
}

proc finish {} {
  puts "failures $::failures"
  if {$::failures} {
    error "$::failures view checks failed"
  }
}

# clock periods of a constraint file, which runs in a safe interpreter where create_clock is recorded and every
# other command does nothing, so that a period given by a variable or an expression counts as read_sdc takes it
proc constraint_periods {file} {
  set reader [interp create -safe]
  $reader eval {
    set ::periods {}
    proc create_clock {args} {
      set name ""
      set period ""
      for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
          -name { set name [lindex $args [incr index]] }
          -period { set period [lindex $args [incr index]] }
          -waveform { incr index }
        }
      }
      if {$name ne "" && [string is double -strict $period]} {
        dict set ::periods $name $period
      }
    }
    proc unknown {args} {}
  }
  set channel [open $file]
  set status [catch {$reader eval [read $channel]} message]
  close $channel
  set periods [$reader eval {set ::periods}]
  interp delete $reader
  if {$status} {
    error "$file does not run: $message"
  }
  return $periods
}

# ports of the routed netlist, by bit
set declarations {}
set ports {}
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
      lappend ports [list $name $direction]
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend ports [list "$name\[$bit\]" $direction]
      }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel
check netlist_ports [expr {[llength $ports] > 0}] "[llength $ports] port bits in $netlist_file"

read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  check lef_macro 0 "no macro $design in $lef_file"
  finish
}

# abstract
if {$view eq "lef"} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
      break
    }
  }
  close $channel
  set width [$master getWidth]
  set height [$master getHeight]
  check lef_size [expr {$width == $x1 - $x0 && $height == $y1 - $y0}] \
    [format "%.3f x %.3f um, die of the layout %.3f x %.3f um" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
      [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]

  set missing {}
  set wrong {}
  set sides [dict create]
  foreach port $ports {
    lassign $port name direction
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend missing $name
      continue
    }
    set side ""
    set ok [expr {[string tolower [$mterm getIoType]] eq $direction}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          set ok 0
        }
        if {[$box xMin] == 0} {
          set side west
        } elseif {[$box xMax] == $width} {
          set side east
        } elseif {[$box yMin] == 0} {
          set side south
        } elseif {[$box yMax] == $height} {
          set side north
        }
      }
    }
    if {!$ok || $side eq ""} {
      lappend wrong $name
    }
    dict incr sides $side
  }
  check lef_pins [expr {![llength $missing]}] "[expr {[llength $ports] - [llength $missing]}] of [llength $ports] port bits have a pin[listed $missing]"
  check lef_pin_shapes [expr {![llength $wrong]}] "every pin has its direction, lies on M1 to $top_signal_layer and touches an edge[listed $wrong]"
  puts "NOTE pins by edge: $sides"

  foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    set layers {}
    if {$mterm ne "NULL" && [$mterm getSigType] eq $use} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
    check lef_supply_$name [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "shapes by layer: $layers"
  }

  set obstructed {}
  set above {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level > $top_level} {
      lappend above [$layer getName]
    } elseif {$level > 0} {
      lappend obstructed [$layer getName]
    }
  }
  set obstructed [lsort -unique $obstructed]
  check lef_obstructions [expr {[llength $obstructed] == $top_level && ![llength $above]}] \
    "obstructed: $obstructed, above $top_signal_layer: [expr {[llength $above] ? [lsort -unique $above] : "none"}]"
} else {
  # timing view of one corner, linked into a top that holds one instance
  set lib_file [env_or VIEW_LIB $view_dir/${design}_$view.lib]
  read_liberty $lib_file

  set top_file $work_dir/top_$view.v
  set names {}
  set lines {}
  set connections {}
  foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    lappend names $name
    lappend lines [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    lappend connections ".$name\($name\)"
  }
  set channel [open $top_file w]
  puts $channel "module slice_top ([join $names {, }]);"
  puts $channel [join $lines \n]
  puts $channel "  $design u_slice ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  read_verilog $top_file
  link_design slice_top

  set missing {}
  foreach port $ports {
    lassign $port name direction
    if {[llength [get_lib_pins -quiet $design/$name]] == 0 || [llength [get_pins -quiet u_slice/$name]] == 0} {
      lappend missing $name
    }
  }
  check lib_pins [expr {![llength $missing]}] "[expr {[llength $ports] - [llength $missing]}] of [llength $ports] port bits are pins of the linked instance[listed $missing]"

  # each port against its own clock at the period of the project's constraints, propagated at the top so that
  # the model's own insertion counts
  set clock_periods [constraint_periods $sdc_file]
  set missing_clocks {}
  foreach clock {clk_core clk_det clk_ring} {
    if {![dict exists $clock_periods $clock]} {
      lappend missing_clocks $clock
    }
  }
  check lib_clocks [expr {![llength $missing_clocks]}] "clk_core, clk_det and clk_ring have a period in $sdc_file[listed $missing_clocks]"
  if {[llength $missing_clocks]} {
    finish
  }
  foreach clock {clk_core clk_det clk_ring} {
    create_clock -name $clock -period [dict get $clock_periods $clock] [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set port_clocks {det_* clk_det fs_* clk_core ring_* clk_ring rst_core_n clk_core rst_det_n clk_det rst_ring_n clk_ring}
  set_load 10 [all_outputs]

  proc port_clock {name} {
    foreach {pattern clock} $::port_clocks {
      if {[string match $pattern $name]} {
        return $clock
      }
    }
    return ""
  }

  foreach port $ports {
    lassign $port name direction
    set clock [port_clock $name]
    if {$clock eq "" || [lsearch -exact $missing $name] >= 0} {
      continue
    }
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $name]
    } else {
      set_output_delay 0 -clock $clock [get_ports $name]
    }
  }

  proc worst_path {direction name delay} {
    if {$direction eq "input"} {
      return [find_timing_paths -from [get_ports $name] -path_delay $delay]
    }
    return [find_timing_paths -to [get_ports $name] -path_delay $delay]
  }

  # setup and hold at every input and clock-to-output at every output; the resets have recovery only
  set no_arc {}
  foreach port $ports {
    lassign $port name direction
    set clock [port_clock $name]
    if {$clock eq "" || [lsearch -exact $missing $name] >= 0} {
      continue
    }
    set delays [expr {[string match rst_* $name] ? {max} : {max min}}]
    foreach delay $delays {
      set path [worst_path $direction $name $delay]
      set other [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]
      if {[llength $path] != 1 || [get_property [get_property $path $other] name] ne $clock} {
        lappend no_arc "$name/$delay"
      }
    }
  }
  check lib_arcs [expr {![llength $no_arc]}] "every interface port has its arcs against its clock[listed $no_arc]"

  # figures for the integration notes, at 10 fF and ideal slew
  set result [open $work_dir/check_$view.txt w]
  set path [worst_path output fs_valid max]
  if {[llength $path] == 1} {
    set clock_to_output [expr {[dict get $clock_periods clk_core] - [get_property $path slack]}]
    puts "NOTE $view fs_valid clock-to-output [format %.1f $clock_to_output] ps"
    puts $result "clock_to_output $clock_to_output"
  }
  set path [worst_path input det_valid max]
  if {[llength $path] == 1} {
    puts "NOTE $view det_valid setup [format %.1f [expr {[dict get $clock_periods clk_det] - [get_property $path slack]}]] ps"
  }
  set path [worst_path input det_valid min]
  if {[llength $path] == 1} {
    puts "NOTE $view det_valid hold [format %.1f [expr {-[get_property $path slack]}]] ps"
  }
  close $result

  # with several corners loaded the fast view gets the slow clock-to-output, so a faster corner must read less
  set slower [env_or VIEW_SLOWER ""]
  if {$slower ne ""} {
    set channel [open $work_dir/check_$slower.txt]
    set slower_value [lindex [read $channel] 1]
    close $channel
    check lib_corner_order [expr {[info exists clock_to_output] && $slower_value ne "" && $clock_to_output < $slower_value}] \
      "fs_valid clock-to-output at $view [format %.1f [expr {[info exists clock_to_output] ? $clock_to_output : -1}]] ps, at $slower [format %.1f $slower_value] ps"
  }
}
finish
