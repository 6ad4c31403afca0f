source flow/settings.tcl
source flow/clock_slew.tcl

set input [env_or CHECK_INPUT $build_dir/final/$design.odb]
set spef [env_or CHECK_SPEF $build_dir/final/$design.spef]
set trim_pattern {^(trim_|loop_trim_|eco_trim)[0-9_]+$}

# both modes at SS on the extracted wires
set ::clock_tree_built 1
read_db $input
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
foreach mode [dict keys $mode_sdc] {
  read_sdc -mode $mode [dict get $mode_sdc $mode]
}
foreach mode [dict keys $mode_sdc] {
  define_scene ${mode}_ss -mode $mode -liberty [concat [cell_libs SS] $macro_libs]
}
source $platform/setRC.tcl
read_spef $spef

set failures 0
set trims 0
set report [open $report_dir/check_trims.txt w]
proc line {verdict text} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts $::report "$verdict $text"
  puts "$verdict $text"
}

foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp $trim_pattern $name]} {
    continue
  }
  incr trims
  set cell [[$inst getMaster] getName]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    line FAIL "$name ($cell): no driven net"
    continue
  }
  set driver [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {[llength $loads] == 0} {
    line FAIL "$name ($cell): drives no pin"
    continue
  }

  # the worst pin against its own limit
  set worst ""
  foreach pin $loads {
    set limit [clock_pin_slew_limit $pin]
    if {$limit eq ""} {
      line FAIL "$name ($cell): no slew limit at [get_full_name $pin]"
      set worst ""
      break
    }
    set slew [pin_slew $pin]
    if {$worst eq "" || $slew - $limit > [lindex $worst 1] - [lindex $worst 2]} {
      set worst [list [get_full_name $pin] $slew $limit]
    }
  }
  if {$worst eq ""} {
    continue
  }
  lassign $worst pin slew limit
  set slvt [string match *_ASAP7_75t_SL $cell]
  set verdict PASS
  if {!$slvt && $slew > $limit} {
    set verdict FAIL
  }
  line $verdict [format "%s (%s, %s): %.1f ps of slew at %s, limit %.1f ps, %d pins" $name $cell \
    [expr {$slvt ? "SLVT" : "not SLVT"}] $slew $pin $limit [llength $loads]]
}
if {$trims == 0} {
  line FAIL "no clock trim in $input"
}
close $report
puts "[expr {$failures ? "FAILED" : "PASSED"}]: $trims clock trims, $failures failures"
exit [expr {$failures ? 1 : 0}]
