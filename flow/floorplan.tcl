source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_liberties
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
if {[file exists $outline_file]} {
  source $outline_file
  puts "outline from $outline_file"
} else {
  set die_area [expr {($cell_area + $macro_area) / $start_utilization}]
  set die_height [snap_nearest [expr {sqrt($die_area / $aspect_ratio)}] $y_grid]
  set die_width [snap_nearest [expr {$die_height * $aspect_ratio}] $x_grid]
  puts "outline from [format %.1f $cell_area] um2 of cells and [format %.1f $macro_area] um2 of macros"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# the core ends on whole rows and sites
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by master and instance name
set tables {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $table_master && [regexp {g_lane\\?\[([0-9]+)\\?\]\.u_table[./]} $name -> lane]} {
    dict set tables $lane $inst
  } elseif {$master eq $bank_master && [regexp {g_bank\\?\[([0-9]+)\\?\]\.u_bank[./]} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name of $master has no place in the floorplan"
  }
}
if {[dict size $tables] != $lane_count || [dict size $banks] != 8} {
  error "expected $lane_count tables and 8 banks, found [dict size $tables] and [dict size $banks]"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [um $::macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set track 0.048
set table_height [expr {[[[dict get $tables 0] getMaster] getHeight] / double($dbu)}]
set table_width [expr {[[[dict get $tables 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]

# tables west, lane 0's flush north and lane 1's flush south, pins facing east
set table_x [snap_up [expr {max($table_west_offset, $core_left + $macro_halo + $min_channel)}] $track]
if {$lane_count == 2 && $core_top - $core_bottom - 2 * $table_height < 2 * $macro_halo + $min_channel} {
  error "core of [expr {$core_top - $core_bottom}] um leaves no channel between the tables"
}
place_fixed [dict get $tables 0] $table_x [snap_down [expr {$core_top - $table_height}] $track] MY
if {$lane_count == 2} {
  place_fixed [dict get $tables 1] $table_x $core_bottom MY
}

# bank pairs east, flush north and south
set pair_pitch [snap_up [expr {2 * $bank_width + $bank_pin_channel + $bank_pair_gap}] $track]
set mate_offset [snap_up [expr {$bank_width + $bank_pin_channel}] $track]
set bank_row_width [expr {$pair_pitch + $mate_offset + $bank_width}]
set bank_left [snap_down [expr {$core_right - $bank_row_width}] $track]
if {$bank_left < $die_width * (1.0 - $bank_region_share)} {
  error "bank row starts at $bank_left um, west of the east [expr {round($bank_region_share * 100)}]%"
}

# the east bank of a pair is the mirror of the west one, and its pins must meet the M5 tracks as the west
# bank's do, with a track just outside each pin: a track over the bank instead draws the router's vias onto
# the bank's M4 supply stripes beside the pins
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set west_edge [um [expr {$bank_left + $bank_width}]]
set outside [expr {$track_origin + int(ceil(($west_edge - $track_origin) / double($track_step))) * $track_step - $west_edge}]
set east_x [um [expr {$bank_left + $mate_offset}]]
set east_on_track [expr {$track_origin + $outside + int(ceil(($east_x - $track_origin - $outside) / double($track_step))) * $track_step}]
set mate_shift [expr {($east_on_track - $east_x) / double($dbu)}]

foreach {row_banks y} [list {0 1 2 3} [snap_down [expr {$core_top - $bank_height}] $track] {4 5 6 7} $core_bottom] {
  foreach {west east} $row_banks pair {0 1} {
    set x [expr {$bank_left + $pair * $pair_pitch}]
    place_fixed [dict get $banks $west] $x $y MY
    place_fixed [dict get $banks $east] [expr {$x + $mate_offset + $mate_shift}] $y R0
  }
  set gap_left [expr {$bank_left + $mate_offset + $mate_shift + $bank_width}]
  set gap_right [expr {$bank_left + $pair_pitch}]
  odb::dbBlockage_create $block [um $gap_left] [um $y] [um $gap_right] [um [expr {$y + $bank_height}]]
}

# rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_channel

# pins by side
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# with one lane the detector pins keep to the band between the bank rows
set south_height [expr {$lane_count == 2 ? $table_height : $bank_height}]
set west_low [expr {$core_bottom + $south_height + $macro_halo}]
set west_high [expr {$core_top - $table_height - $macro_halo}]
set det_ports [ports_matching {det_* clk_det rst_det_n}]
set_io_pin_constraint -pin_names $det_ports -region left:$west_low-$west_high

set fs_ports [ports_matching {fs_*}]
set_io_pin_constraint -pin_names $fs_ports \
  -region right:[expr {$core_bottom + $bank_height + $macro_halo}]-[expr {$core_top - $bank_height - $macro_halo}]

set ring_ports [ports_matching {ring_* clk_ring rst_ring_n}]
set_io_pin_constraint -pin_names $ring_ports \
  -region top:[expr {$core_left + $macro_halo}]-[expr {$table_x - $macro_halo}]

set south_ports [ports_matching {clk_core rst_core_n clk_scan scan_*}]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$table_x + $table_width + $macro_halo}]-[expr {$bank_left - $macro_halo}]

set placed_ports [concat $det_ports $fs_ports $ring_ports $south_ports]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no side"
  }
}
# a released block's pins stay where they are; the sides above must still hold them
if {[file exists $pins_file]} {
  source $pins_file
  puts "pins from $pins_file"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# summary
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $report_dir/floorplan.txt w]
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "core_um [format %.3f $core_left] [format %.3f $core_bottom] [format %.3f $core_right] [format %.3f $core_top]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "die_utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]"
puts $report "core_utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  }
}
close $report

save_stage floorplan
