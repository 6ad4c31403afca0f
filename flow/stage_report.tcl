proc scene_names {} {
  return [lmap scene [get_scenes] {get_property $scene name}]
}

proc report_scene_slack {title {channel stdout}} {
  foreach scene [scene_names] {
    puts $channel [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $title $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc new_instances {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

proc write_hold_buffers {file names} {
  set channel [open $file w]
  puts $channel [join $names \n]
  close $channel
}

proc read_hold_buffers {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# cells and area without macros, taps and fill; hold buffers by name, so that they are counted wherever they stand
proc report_cell_shares {channel hold_buffers} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    set area [expr {$area + [inst_area $inst]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set hold_area 0.0
  set hold_count 0
  foreach name $hold_buffers {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set hold_area [expr {$hold_area + [inst_area $inst]}]
      incr hold_count
    }
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [inst_area $inst]}]
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set hold_share [expr {100.0 * $hold_area / $area}]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  puts $channel [format "cells %d, cell area %.1f um2, core utilization %.1f%%" $cells $area \
    [expr {100.0 * ($area + $macro_area) / $core_area}]]
  set hold_ok [expr {$hold_share < $::hold_buffer_share_limit && $hold_count <= $::hold_buffer_count_limit}]
  puts $channel [format "%s hold buffers: %d cells, %.1f um2, %.2f%% of cell area, limits %d cells and %.0f%%" \
    [expr {$hold_ok ? "PASS" : "FAIL"}] $hold_count $hold_area $hold_share $::hold_buffer_count_limit $::hold_buffer_share_limit]
  puts $channel [format "%s SLVT: %d of %d cells, %.1f%%, limit %.0f%%" \
    [expr {$slvt_share <= $::slvt_share_limit ? "PASS" : "FAIL"}] $slvt $cells $slvt_share $::slvt_share_limit]
}
