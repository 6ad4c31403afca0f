source flow/settings.tcl
source flow/scan_domains.tcl

set input [env_or CHECK_INPUT $build_dir/spares.odb]
set chain_file [env_or CHAIN_FILE $build_dir/scan_chains.txt]
set floorplan_report [env_or FLOORPLAN_REPORT $report_dir/floorplan.txt]

if {[file extension $input] eq ".def"} {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {name pass detail} {
  if {$pass} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc rows_in {area} {
  set count 0
  foreach row [$::block getRows] {
    if {[overlaps [box_of [$row getBBox]] $area]} {
      incr count
    }
  }
  return $count
}

proc covered_by_blockage {area} {
  lassign $area x0 y0 x1 y1
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    lassign [box_of [$blockage getBBox]] bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
      return 1
    }
  }
  return 0
}

set die_box [box_of $die]
set core_box [box_of $core]
lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
set tolerance [expr {round(0.05 * $dbu)}]

# outline and utilization
set ratio [expr {$die_width / $die_height}]
check outline_ratio [expr {abs($ratio / $aspect_ratio - 1.0) <= 0.01}] \
  "[format %.3f $die_width] x [format %.3f $die_height] um, ratio [format %.3f $ratio] against $aspect_ratio"

if {[file exists $outline_file]} {
  set measured [list $die_width $die_height]
  source $outline_file
  check outline_fixed [expr {abs([lindex $measured 0] - $die_width) < 1e-6 && abs([lindex $measured 1] - $die_height) < 1e-6}] \
    "outline of $outline_file, $die_width x $die_height um"
  lassign $measured die_width die_height
} elseif {[file exists $floorplan_report]} {
  set start ""
  set stream [open $floorplan_report]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "die_utilization_pct"} {
      set start [lindex $line 1]
    }
  }
  close $stream
  check start_utilization [expr {$start ne "" && abs($start - 100 * $start_utilization) <= 1.5}] \
    "$start% of the die at the floorplan against [expr {100 * $start_utilization}]%"
} else {
  check start_utilization 0 "no outline file and no floorplan report ($floorplan_report)"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set placed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend placed_cells $inst
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check placed_utilization [expr {$utilization <= $max_utilization}] \
  "[format %.1f [expr {100 * $utilization}]]% of the core, at most [expr {100 * $max_utilization}]%"

# macros by master and instance name
set tables {}
set banks {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $table_master && [regexp {g_lane\\?\[([0-9]+)\\?\]\.u_table[./]} $name -> lane]} {
    dict set tables $lane $inst
  } elseif {$master eq $bank_master && [regexp {g_bank\\?\[([0-9]+)\\?\]\.u_bank[./]} $name -> bank]} {
    dict set banks $bank $inst
  }
}
check macro_count [expr {[dict size $tables] == $lane_count && [dict size $banks] == 8 && [llength $macros] == $lane_count + 8}] \
  "[dict size $tables] tables, [dict size $banks] banks, [llength $macros] macros, $lane_count and 8 expected"

proc expect_orient {inst orient} {
  check macro_orientation [expr {[$inst getOrient] eq $orient}] "[$inst getName] [$inst getOrient], expected $orient"
}

proc expect_flush {inst side} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$side eq "north"} {
    set gap [expr {$::core_y1 - $y1}]
  } else {
    set gap [expr {$y0 - $::core_y0}]
  }
  check macro_flush [expr {$gap >= 0 && $gap <= $::tolerance}] "[$inst getName] [format %.3f [um $gap]] um from the $side core edge"
}

if {[dict size $tables] == $lane_count && [dict size $banks] == 8} {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set inst [dict get $tables $lane]
    expect_orient $inst MY
    expect_flush $inst [lindex {north south} $lane]
    set west [um [expr {[[$inst getBBox] xMin] - $die_x0}]]
    check macro_position [expr {abs($west - $table_west_offset) <= 2.0}] \
      "[$inst getName] [format %.3f $west] um from the west edge, about $table_west_offset"
  }
  set east_share [expr {$die_x0 + (1.0 - $bank_region_share) * ($die_x1 - $die_x0)}]
  foreach {west east} {0 1 2 3 4 5 6 7} {
    set west_inst [dict get $banks $west]
    set east_inst [dict get $banks $east]
    expect_orient $west_inst MY
    expect_orient $east_inst R0
    foreach inst [list $west_inst $east_inst] {
      expect_flush $inst [expr {$west < 4 ? "north" : "south"}]
      check macro_position [expr {[[$inst getBBox] xMin] >= $east_share}] \
        "[$inst getName] at [format %.3f [um [[$inst getBBox] xMin]]] um, in the east [expr {round(100 * $bank_region_share)}]%"
    }
    set channel [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
    check bank_channel [expr {$channel >= $bank_pin_channel && $channel <= $bank_pin_channel + 0.1}] \
      "banks $west and $east face across [format %.3f $channel] um, planned $bank_pin_channel"
  }
  foreach {left right} {1 2 5 6} {
    set left_box [box_of [[dict get $banks $left] getBBox]]
    set right_box [box_of [[dict get $banks $right] getBBox]]
    set gap [list [lindex $left_box 2] [lindex $left_box 1] [lindex $right_box 0] [lindex $left_box 3]]
    check pair_gap [expr {[covered_by_blockage $gap] && [rows_in $gap] == 0}] \
      "gap of [format %.3f [um [expr {[lindex $right_box 0] - [lindex $left_box 2]}]]] um between banks $left and $right, hard blockage and no rows"
  }
}

# grid, overlap and pins on track
set grid [$tech getManufacturingGrid]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  set on_grid 1
  foreach value $box {
    if {$value % $grid} {
      set on_grid 0
    }
  }
  check macro_grid $on_grid "[$inst getName] at [lmap value $box {um $value}]"
  lassign $box x0 y0 x1 y1
  check macro_inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "[$inst getName] inside the core"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      incr off_track
    }
  }
  check macro_track [expr {$off_track == 0}] "[$inst getName] has $off_track signal pins off the M4 tracks"
}
foreach a $macros {
  foreach b $macros {
    if {$a < $b && [overlaps [box_of [$a getBBox]] [box_of [$b getBBox]]]} {
      check macro_overlap 0 "[$a getName] overlaps [$b getName]"
    }
  }
}

# halos and keep-outs
set halo_boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  set widths [expr {$halo eq "NULL" ? {0 0 0 0} : [box_of $halo]}]
  set least [um [tcl::mathfunc::min {*}$widths]]
  check macro_halo [expr {$least >= $macro_halo - 1e-6}] "[$inst getName] halo [lmap value $widths {um $value}] um"
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - round($macro_halo * $dbu)}] [expr {$y0 - round($macro_halo * $dbu)}] \
    [expr {$x1 + round($macro_halo * $dbu)}] [expr {$y1 + round($macro_halo * $dbu)}]]
  lappend halo_boxes $keep_out
  check macro_keep_out [expr {[rows_in $keep_out] == 0}] "[$inst getName] has [rows_in $keep_out] rows within $macro_halo um"
}
set intruders 0
foreach inst $placed_cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach keep_out $halo_boxes {
    if {[overlaps $box $keep_out]} {
      incr intruders
      break
    }
  }
}
check cell_keep_out [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# channels between macros and from macros to the core edge
proc channel {name area direction} {
  lassign $area x0 y0 x1 y1
  set width [um [expr {$direction eq "x" ? $x1 - $x0 : $y1 - $y0}]]
  set rows [rows_in $area]
  check channel [expr {$width >= $::min_channel || $rows == 0}] \
    "$name [format %.3f $width] um wide, [expr {$rows ? "$rows rows" : "blocked"}]"
}
foreach a $macros {
  lassign [box_of [$a getBBox]] ax0 ay0 ax1 ay1
  set east $core_x1
  set north $core_y1
  set east_name "core edge"
  set north_name "core edge"
  foreach b $macros {
    lassign [box_of [$b getBBox]] bx0 by0 bx1 by1
    if {$b ne $a && $bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1 && $bx0 < $east} {
      set east $bx0
      set east_name [$b getName]
    }
    if {$b ne $a && $by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1 && $by0 < $north} {
      set north $by0
      set north_name [$b getName]
    }
  }
  if {$east > $ax1} {
    channel "[$a getName] to $east_name east" [list $ax1 $ay0 $east $ay1] x
  }
  if {$north > $ay1} {
    channel "[$a getName] to $north_name north" [list $ax0 $ay1 $ax1 $north] y
  }
  if {$ax0 > $core_x0} {
    set west_free 1
    foreach b $macros {
      lassign [box_of [$b getBBox]] bx0 by0 bx1 by1
      if {$b ne $a && $bx1 <= $ax0 && $by0 < $ay1 && $ay0 < $by1} {
        set west_free 0
      }
    }
    if {$west_free} {
      channel "[$a getName] to core edge west" [list $core_x0 $ay0 $ax0 $ay1] x
    }
  }
  if {$ay0 > $core_y0} {
    set south_free 1
    foreach b $macros {
      lassign [box_of [$b getBBox]] bx0 by0 bx1 by1
      if {$b ne $a && $by1 <= $ay0 && $bx0 < $ax1 && $ax0 < $bx1} {
        set south_free 0
      }
    }
    if {$south_free} {
      channel "[$a getName] to core edge south" [list $ax0 $core_y0 $ax1 $ay0] y
    }
  }
}
set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $min_channel} {
    incr short_rows
  }
}
check row_length [expr {$short_rows == 0}] "$short_rows rows shorter than $min_channel um"

# pins by side
# with one lane the detector pins keep to the band between the bank rows
set table_north [dict get $tables 0]
set bank_low [[[dict get $banks 4] getBBox] yMax]
set bank_high [[[dict get $banks 0] getBBox] yMin]
set middle_low [expr {$lane_count == 2 ? [[[dict get $tables 1] getBBox] yMax] : $bank_low}]
set middle_high [[$table_north getBBox] yMin]
set south_banks_west [[[dict get $banks 4] getBBox] xMin]
set table_east [[$table_north getBBox] xMax]
set west_part [expr {$die_x0 + (1.0 - $bank_region_share) * ($die_x1 - $die_x0)}]
set rules [list \
  {det_* clk_det rst_det_n} west $middle_low $middle_high \
  {fs_*} east $bank_low $bank_high \
  {ring_* clk_ring rst_ring_n} north $die_x0 $west_part \
  {clk_core rst_core_n clk_scan scan_*} south $table_east $south_banks_west]
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach {patterns side low high} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $side $low $high]
      }
    }
  }
  if {$rule eq ""} {
    check pin_side 0 "$name has no side in the floorplan"
    continue
  }
  lassign $rule side low high
  set box [box_of [$bterm getBBox]]
  lassign $box x0 y0 x1 y1
  switch $side {
    west { set on_side [expr {$x0 == $die_x0}]; set along [expr {($y0 + $y1) / 2}] }
    east { set on_side [expr {$x1 == $die_x1}]; set along [expr {($y0 + $y1) / 2}] }
    north { set on_side [expr {$y1 == $die_y1}]; set along [expr {($x0 + $x1) / 2}] }
    south { set on_side [expr {$y0 == $die_y0}]; set along [expr {($x0 + $x1) / 2}] }
  }
  set pass [expr {$on_side && $along >= $low && $along <= $high}]
  lappend pin_results($side,$pass) $name
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
        check pin_layer 0 "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach {patterns side low high} $rules {
  set good [expr {[info exists pin_results($side,1)] ? [llength $pin_results($side,1)] : 0}]
  set bad [expr {[info exists pin_results($side,0)] ? $pin_results($side,0) : {}}]
  set span "[format %.1f [um $low]] to [format %.1f [um $high]] um"
  check pin_side [expr {[llength $bad] == 0 && $good > 0}] \
    "$good pins of {$patterns} on the $side edge within $span[expr {[llength $bad] ? ", misplaced: [lrange $bad 0 4]" : ""}]"
}

# released pins
# The grade is a drop-in for the released block, so every signal pin must be where the pin file that the
# floorplan read puts it, to the database unit.
if {[file exists $pins_file]} {
  set planned_pins [dict create]
  set channel [open $pins_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} $line -> name layer x y width height]} {
      check pin_file 0 "line not understood in [file tail $pins_file]: $line"
      continue
    }
    dict set planned_pins $name [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $channel
  set moved {}
  set found 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $planned_pins $name]} {
      lappend moved "$name (not in the file)"
      continue
    }
    incr found
    lassign [dict get $planned_pins $name] layer x y
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend shapes [list [[$shape getTechLayer] getName] [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
    if {[llength $shapes] != 1 || [lindex $shapes 0] ne [list $layer $x $y]} {
      lappend moved $name
    }
  }
  set missing [expr {[dict size $planned_pins] - $found}]
  check released_pins [expr {[llength $moved] == 0 && $missing == 0}] \
    "[expr {$found - [llength $moved]}] of [dict size $planned_pins] signal pins where [file tail $pins_file] puts them[expr {[llength $moved] ? ", moved: [lrange $moved 0 4]" : ""}][expr {$missing ? ", $missing missing" : ""}]"
}

# scan chains
proc through_buffers {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      return [list $driver $inversions]
    }
    set iterm [lindex $driver 1]
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list $driver $inversions]
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return [list {} $inversions]
}

if {![file exists $chain_file]} {
  check scan_chains 0 "no chain report $chain_file"
} else {
  set chains {}
  set members {}
  set stream [open $chain_file]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "chain"} {
      lassign $line - index clock length inversions scan_in scan_out
      dict set chains $index [dict create clock $clock length $length inversions $inversions]
      dict set members $index {}
      set current $index
    } elseif {[llength $line] == 2 && [string is integer [lindex $line 0]]} {
      dict lappend members $current [lindex $line 1]
    }
  }
  close $stream
  check chain_count [expr {[dict size $chains] == $scan_chain_count}] "[dict size $chains] chains, planned $scan_chain_count"

  set seen [dict create]
  set domains_with_chains {}
  dict for {index chain} $chains {
    set clock [dict get $chain clock]
    lappend domains_with_chains $clock
    set flops [dict get $members $index]
    set problems {}
    if {[llength $flops] != [dict get $chain length]} {
      lappend problems "[llength $flops] flops listed"
    }
    set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set extra 0
    set position 0
    set last ""
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "no flop $name"
        break
      }
      dict incr seen $name
      if {[flop_domain $inst] ne $clock} {
        lappend problems "$name in [flop_domain $inst]"
      }
      lassign [through_buffers [[$inst findITerm SI] getNet]] driver inversions
      incr extra $inversions
      if {$position == 0} {
        set expected [expr {[lindex $driver 0] eq "port" && [lindex $driver 1] eq "scan_in\[$index\]"}]
      } else {
        set expected [expr {[lindex $driver 0] eq "pin" && [[lindex $driver 1] getInst] eq $last}]
      }
      if {!$expected} {
        lappend problems "SI of $name not driven by the previous stage"
      }
      set last $inst
      incr position
    }
    if {$last ne ""} {
      lassign [through_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]] driver inversions
      incr extra $inversions
      if {[lindex $driver 0] ne "pin" || [[lindex $driver 1] getInst] ne $last} {
        lappend problems "scan_out\[$index\] not driven by the last flop"
      }
      if {[is_first_stage $last]} {
        lappend problems "ends on the synchronizer first stage [$last getName]"
      }
    }
    set traced [expr {[llength $flops] + $extra}]
    if {($traced - [dict get $chain inversions]) % 2} {
      lappend problems "traced $traced inversions, listed [dict get $chain inversions]"
    }
    check scan_chain [expr {[llength $problems] == 0}] \
      "chain $index, $clock, [llength $flops] flops, $traced inversions[expr {[llength $problems] ? ": [lrange $problems 0 2]" : ""}]"
  }

  set scan_flops 0
  set missing 0
  dict for {name count} $seen {
    if {$count > 1} {
      check scan_coverage 0 "$name in $count chains"
    }
  }
  # spare flops join a chain only when an ECO puts them to use
  set spare_flops 0
  foreach inst $placed_cells {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
      incr spare_flops
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {![dict exists $seen [string map {\\ {}} [$inst getName]]] && ![dict exists $seen [$inst getName]]} {
        incr missing
      }
    }
  }
  check scan_coverage [expr {$missing == 0}] "$scan_flops scan flops, $missing in no chain, $spare_flops spares left out"
  foreach clock $functional_clocks {
    check scan_domains [expr {[lsearch -exact $domains_with_chains $clock] >= 0}] \
      "[llength [lsearch -all -exact $domains_with_chains $clock]] chains in $clock"
  }
}

# routing layers
set bottom_level [[$tech findLayer M1] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  set levels [list [[$tech findLayer $low] getRoutingLevel] [[$tech findLayer $high] getRoutingLevel]]
  check routing_layers [expr {[lindex $levels 0] >= $bottom_level && [lindex $levels 1] <= $top_signal_level}] \
    "$kind nets on $range, within M1 to $top_signal_layer"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          lappend supply_layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_layers [expr {[lsearch $supply_layers M8] >= 0 && [lsearch $supply_layers M9] >= 0}] "supply wires on $supply_layers"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
