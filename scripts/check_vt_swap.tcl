source flow/settings.tcl

set input [env_or CHECK_INPUT $build_dir/final/$design.odb]
set list_file [env_or VT_SWAP_LIST $report_dir/vt_swap_cells.csv]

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

set channel [open $list_file]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

set failures 0
set report [open $report_dir/check_vt_swap.txt w]
proc line {verdict text} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts $::report "$verdict $text"
  puts "$verdict $text"
}

# each listed cell in the final database, with the listed master, outside every clock network
set block [ord::get_db_block]
set listed {}
foreach row $rows {
  lassign [split $row ,] name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    line FAIL "$name is listed and not in $input"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $after} {
    line FAIL "$name is listed as $after and is $master"
  }
  if {[string match ICG* $master] || [regexp {^(clkbuf_|clkload|trim_|loop_trim_|eco_trim)} $name] || [regexp {u_clkmux_[a-z]+\.} $name]} {
    line FAIL "$name ($master) is a clock cell by its name or master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      line FAIL "$name ($master) has pin [[$iterm getMTerm] getName] on clock net [$net getName]"
    }
  }
  lappend listed $name
}

# the timer's clock network of each mode
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  foreach name $listed {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set clocks [get_property $pin clocks]
      if {$clocks ne ""} {
        line FAIL "$name ([get_property [get_cells $name] ref_name]) has pin [get_full_name $pin] on the network of [get_property $clocks name] in mode $mode"
      }
    }
  }
}

if {$failures == 0} {
  line PASS "[llength $listed] swapped cells of $list_file, none with a pin on a clock net in [join [dict keys $mode_sdc] { or }]"
}
close $report
exit [expr {$failures ? 1 : 0}]
