source flow/settings.tcl

set view [env_or ABSTRACT_VIEW func_SS]
lassign [split $view _] mode corner
set side [env_or ABSTRACT_SIDE abstract]
set view_dir [env_or VIEW_DIR $build_dir/handoff]
set work_dir [env_or ABSTRACT_WORK $build_dir/handoff_work/abstract]
set block_file [env_or ABSTRACT_BLOCK $work_dir/${view}_block.txt]
# table interpolation between the views' slew points and the pin loads taken as lumped keep the figures
# within 2 ps of the block's, and most within 1 ps
set tolerance [env_or ABSTRACT_TOLERANCE 2.0]
set failures 0
file mkdir $work_dir

proc check {name pass detail} {
  if {$pass} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc finish {} {
  puts "failures $::failures"
  if {$::failures} {
    error "$::failures abstract checks failed"
  }
}

# interfaces timed in each mode; scan_in and scan_out are static in func
set interfaces {det_* detector fs_* frame_store ring_* ring}
if {$mode eq "shift"} {
  lappend interfaces scan_in* scan scan_out* scan
}

proc interface_of {name} {
  foreach {pattern interface} $::interfaces {
    if {[string match $pattern $name]} {
      return $interface
    }
  }
  return ""
}

# ports of the routed netlist, by bit
set declarations {}
set ports {}
set channel [open $view_dir/$design.v]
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

proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return none
}

# worst arrival at an output, from the clock's edge at its source
proc output_arrival {name delay} {
  set path [find_timing_paths -to [get_ports $name] -path_delay $delay]
  if {[llength $path] != 1} {
    return none
  }
  return [number [get_property [lindex [get_property $path points] end] arrival]]
}

# setup and hold slack at each input, clock-to-output at each output
proc port_figures {} {
  set figures [dict create]
  foreach port $::ports {
    lassign $port name direction
    if {[interface_of $name] eq ""} {
      continue
    }
    if {$direction eq "input"} {
      dict set figures "$name setup" [number [get_property [get_ports $name] slack_max]]
      dict set figures "$name hold" [number [get_property [get_ports $name] slack_min]]
    } else {
      dict set figures "$name output_max" [output_arrival $name max]
      dict set figures "$name output_min" [output_arrival $name min]
    }
  }
  return $figures
}

if {$side eq "block"} {
  # routed netlist and parasitics at one corner under the project's constraints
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
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $mode]

  # the open timer passes no rising edge through a clock gate whose SE is held at 1, which leaves most
  # scan and functional ports untimed in shift. Holding SE at 0 opens the same clock arcs, since the
  # gate's clock arcs do not depend on it, and the register's own scan enable stays at 1.
  if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }

  set figures [port_figures]

  # insertion at the registers: earliest early edge, mean and latest late edge
  set early [dict create]
  set late [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      dict lappend early $name [get_property $pin arrival_min_rise]
      dict lappend late $name [get_property $pin arrival_max_rise]
    }
  }
  dict for {name values} $late {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set figures "$name insertion_min" [number [tcl::mathfunc::min {*}[dict get $early $name]]]
    dict set figures "$name insertion_mean" [number [expr {$sum / [llength $values]}]]
    dict set figures "$name insertion_max" [number [tcl::mathfunc::max {*}$values]]
  }

  set channel [open $block_file w]
  dict for {key value} $figures {
    puts $channel "$key\t$value"
  }
  close $channel
  puts "wrote [dict size $figures] figures to $block_file"
  exit
}

# the block as a macro in a top that holds one instance, with the corner's cells for the port drivers
read_lef $tech_lef
read_lef [env_or ABSTRACT_LEF $view_dir/$design.lef]
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
set lib_file [env_or ABSTRACT_LIB [expr {$mode eq "func" ? "$view_dir/${design}_$corner.lib" : "$view_dir/${design}_${mode}_$corner.lib"}]]
read_liberty $lib_file

set top_file $work_dir/top.v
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

# hand-off constraints at the top. A port delay that counts from a register inside the block counts
# here from the block's clock pin, so the register's arrival from the comment above it is added to an
# input delay and taken off an output delay, early for -min and late for -max.
set sdc [env_or ABSTRACT_SDC $view_dir/$view.sdc]
set references [dict create]
set derates {early 1.0 late 1.0}
set text ""
set channel [open $sdc]
while {[gets $channel line] >= 0} {
  if {[regexp {^# (\S+) delays count from (\S+), which the clock reaches at ([-0-9.]+) ps \(early\) to ([-0-9.]+) ps \(late\)} \
    $line -> clock pin early late]} {
    dict set references $clock [dict create min $early max $late]
  } elseif {[regexp {^(set_(?:input|output)_delay) -clock (\S+) -reference_pin \[get_pins \{[^\}]*\}\] -(min|max) (\S+) (.*)$} \
    $line -> command clock delay value objects]} {
    if {![dict exists $references $clock]} {
      error "no reference arrival of $clock above: $line"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set line "$command -clock $clock -$delay [expr {$value + $sign * [dict get $references $clock $delay]}] $objects"
  } elseif {[regexp {^set_timing_derate -(early|late) -cell_delay ([0-9.]+)$} $line -> edge value]} {
    dict set derates $edge $value
  } elseif {[regexp {get_lib_cells} $line]} {
    # derates on the block's own macros are inside its model
    continue
  }
  append text $line \n
}
close $channel
set top_sdc $work_dir/${view}_top.sdc
set channel [open $top_sdc w]
puts -nonewline $channel $text
close $channel

# read as a chip session reads the hand-off constraints, with an empty environment
set saved_env [array get ::env]
array unset ::env
read_sdc $top_sdc
array set ::env $saved_env

set figures [port_figures]

# insertion of each clock: the top's driver ahead of the pin, then the model's clock tree paths. These
# are written without the derates, which the timer adds to the model's arcs but not to its clock latency.
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clocks $name -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  if {[regexp {rise -> rise(.*?)fall -> fall} $report -> rise]
    && [llength [set network [regexp -all -inline -line {^\s*([-0-9.]+)\s+network latency} $rise]]] == 4
    && [regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+internal clock latency} $rise -> internal_min internal_max]} {
    lassign $network -> network_min -> network_max
    dict set figures "$name liberty_min" [number $internal_min]
    dict set figures "$name liberty_max" [number $internal_max]
    dict set figures "$name insertion_min" [number [expr {$network_min + $internal_min * [dict get $derates early]}]]
    dict set figures "$name insertion_max" [number [expr {$network_max + $internal_max * [dict get $derates late]}]]
  }
}

set channel [open $block_file]
set block [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] key value
  dict set block $key $value
}
close $channel

# each figure against the block's own, by interface
# an input whose net inside the block is long reaches the top as one lumped pin load, so the top's
# driver is timed into that load in place of the routed net. Over 5 fF this moves the input's setup and
# hold by up to 6 ps, and such inputs get a tolerance of their own.
set load_limit 5.0
set load_tolerance 8.0
set cell [lindex [get_lib_cells */$design] 0]
proc port_tolerance {name direction} {
  set pin [get_lib_pins -of_objects $::cell -filter "name == $name"]
  if {$direction eq "input" && [llength $pin] == 1 && [get_property $pin capacitance] > $::load_limit} {
    return $::load_tolerance
  }
  return $::tolerance
}

set compare [open $work_dir/${view}_compare.csv w]
puts $compare "mode,corner,interface,port,figure,block_ps,abstract_ps,difference_ps,tolerance_ps"
set summary [open $work_dir/${view}_summary.csv w]
puts $summary "mode,corner,interface,figure,ports,block_worst_ps,abstract_worst_ps,largest_difference_ps,port"
set groups [dict create]
foreach port $ports {
  lassign $port name direction
  set interface [interface_of $name]
  if {$interface eq ""} {
    continue
  }
  foreach figure [expr {$direction eq "input" ? {setup hold} : {output_max output_min}}] {
    set key "$name $figure"
    set block_value [expr {[dict exists $block $key] ? [dict get $block $key] : "missing"}]
    set abstract_value [dict get $figures $key]
    dict lappend groups "$interface $figure" [list $name $direction $block_value $abstract_value]
  }
}

proc worst {figure values} {
  return [expr {$figure eq "output_max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

dict for {group rows} $groups {
  lassign $group interface figure
  set outside {}
  set loaded {}
  set one_sided {}
  set untimed 0
  set largest 0.0
  set largest_port ""
  set block_values {}
  set abstract_values {}
  foreach row $rows {
    lassign $row name direction block_value abstract_value
    if {$block_value eq "none" && $abstract_value eq "none"} {
      incr untimed
      continue
    }
    if {![string is double -strict $block_value] || ![string is double -strict $abstract_value]} {
      lappend one_sided "$name (block $block_value, abstract $abstract_value)"
      continue
    }
    set difference [expr {$abstract_value - $block_value}]
    set allowed [port_tolerance $name $direction]
    if {$allowed != $tolerance} {
      lappend loaded $name
    }
    puts $compare [format "%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%g" $mode $corner $interface $name $figure $block_value $abstract_value \
      $difference $allowed]
    lappend block_values $block_value
    lappend abstract_values $abstract_value
    if {abs($difference) > $allowed} {
      lappend outside [format "%s %+.2f" $name $difference]
    }
    if {$largest_port eq "" || abs($difference) > abs($largest)} {
      set largest $difference
      set largest_port $name
    }
  }
  set timed [llength $block_values]
  if {$timed} {
    puts $summary [format "%s,%s,%s,%s,%d,%.2f,%.2f,%.2f,%s" $mode $corner $interface $figure $timed \
      [worst $figure $block_values] [worst $figure $abstract_values] $largest $largest_port]
  }
  set detail [format "%d ports, largest difference %+.2f ps at %s, tolerance %g ps" $timed $largest $largest_port $tolerance]
  if {[llength $loaded]} {
    append detail [format " (%g ps at %s, over %g fF of pin load)" $load_tolerance [join $loaded {, }] $load_limit]
  }
  if {$untimed} {
    append detail ", $untimed untimed in both"
  }
  if {[llength $outside]} {
    append detail ", outside: [lrange $outside 0 9]"
  }
  if {[llength $one_sided]} {
    append detail ", timed on one side only: [lrange $one_sided 0 9]"
  }
  check "$view $interface $figure" [expr {$timed > 0 && ![llength $outside] && ![llength $one_sided]}] $detail
}

# clock insertion: the model's earliest and latest against the block's, with the block's mean for the spine
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  if {![dict exists $figures "$clock insertion_min"] || ![dict exists $block "$clock insertion_min"]} {
    check "$view $clock insertion" 0 "no clock latency in the model or no register of the block"
    continue
  }
  set differences {}
  foreach bound {min max} {
    set abstract_value [dict get $figures "$clock insertion_$bound"]
    set block_value [dict get $block "$clock insertion_$bound"]
    set difference [expr {$abstract_value - $block_value}]
    lappend differences $difference
    puts $compare [format "%s,%s,clock,%s,insertion_%s,%.2f,%.2f,%.2f,%g" $mode $corner $clock $bound $block_value $abstract_value \
      $difference $tolerance]
    puts $summary [format "%s,%s,clock,%s_insertion_%s,1,%.2f,%.2f,%.2f,%s" $mode $corner $clock $bound $block_value $abstract_value $difference $clock]
  }
  set pass [expr {abs([lindex $differences 0]) <= $tolerance && abs([lindex $differences 1]) <= $tolerance}]
  check "$view $clock insertion" $pass [format \
    "block %.2f / %.2f / %.2f ps (min / mean / max), model %.2f to %.2f ps with the derates (%.2f to %.2f nominal), differences %+.2f and %+.2f ps" \
    [dict get $block "$clock insertion_min"] [dict get $block "$clock insertion_mean"] [dict get $block "$clock insertion_max"] \
    [dict get $figures "$clock insertion_min"] [dict get $figures "$clock insertion_max"] \
    [dict get $figures "$clock liberty_min"] [dict get $figures "$clock liberty_max"] {*}$differences]
}
close $compare
close $summary
finish
