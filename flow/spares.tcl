source flow/settings.tcl
source flow/stage_report.tcl
load_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# units where fixes are likeliest, by the name prefix within the slice that synthesis keeps on their registers
# and the prefixes left out. The configuration group serves the global, status and access registers, not the
# beamlet and staging registers that fill most of u_cfg.
set spare_units {
  lane0 g_lane[0].u_lane. {}
  lane1 g_lane[1].u_lane. {}
  xbar u_xbar. {}
  drain u_drain. {}
  ring u_ring. {}
  cfg u_cfg. {u_cfg.g_beamlet u_cfg.g_staging}
}

# one group: product terms, comparator bits, 2:1 muxes (AO22 with a spare inverter on the select),
# drive and registers, in LVT because fixes land on 1 GHz paths and a metal change cannot swap the threshold
set group_cells {
  nand2 NAND2x1_ASAP7_75t_L 8
  nor2 NOR2x1_ASAP7_75t_L 8
  aoi22 AOI22x1_ASAP7_75t_L 4
  oai22 OAI22x1_ASAP7_75t_L 4
  xor2 XOR2x2_ASAP7_75t_L 4
  ao22 AO22x1_ASAP7_75t_L 4
  inv INVx2_ASAP7_75t_L 8
  buf BUFx4_ASAP7_75t_L 4
  sdfh SDFHx1_ASAP7_75t_L 8
}
set tie_cell TIELOx1_ASAP7_75t_L
set tie_fanout 24

# a unit's region is the 10 um tiles that hold at least five of its registers, and each group serves a
# 40 um square of it, so that an ECO wire to a spare stays under about 40 um
set tile 10.0
set tile_threshold 5
set group_square 40.0

proc unit_points {prefix excludes} {
  set points {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] || [string first $prefix $name] != 0} {
      continue
    }
    if {[lsearch -exact [lmap exclude $excludes {expr {[string first $exclude $name] == 0}}] 1] >= 0} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return $points
}

proc region_area {points} {
  set tiles [dict create]
  foreach point $points {
    lassign $point x y
    dict incr tiles [expr {int($x / $::tile)}],[expr {int($y / $::tile)}]
  }
  set count 0
  dict for {key registers} $tiles {
    if {$registers >= $::tile_threshold} {
      incr count
    }
  }
  return [expr {$count * $::tile * $::tile}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc nearest {points target} {
  lassign $target tx ty
  set best 0
  set best_distance Inf
  set index 0
  foreach point $points {
    lassign $point x y
    set distance [expr {($x - $tx) ** 2 + ($y - $ty) ** 2}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# k-means over the registers, seeded by equal slices along x, so that a unit split in clusters gets a
# group in each
proc group_centres {points count} {
  set sorted [lsort -real -index 0 $points]
  set size [llength $sorted]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [mean_point [lrange $sorted [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lset members [nearest $centres $point] end+1 $point
    }
    for {set index 0} {$index < $count} {incr index} {
      if {[llength [lindex $members $index]]} {
        lset centres $index [mean_point [lindex $members $index]]
      }
    }
  }
  return $centres
}

proc new_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# groups at each unit's register nearest a cluster centre, which lies in a row with the unit's logic
set report [open $report_dir/spares.txt w]
set anchors {}
set spares {}
foreach {region prefix excludes} $spare_units {
  if {[regexp {^lane([0-9]+)$} $region -> lane] && $lane >= $lane_count} {
    continue
  }
  set points [unit_points $slice_path$prefix [lmap exclude $excludes {string cat $slice_path $exclude}]]
  if {[llength $points] == 0} {
    error "no placed register of $prefix"
  }
  set area [region_area $points]
  set count [expr {max(1, int(ceil($area / ($group_square * $group_square))))}]
  set region_anchors [lmap centre [group_centres $points $count] {lindex $points [nearest $points $centre]}]

  # distance along the rows and across them from each register to its nearest group
  set distances {}
  foreach point $points {
    lassign [lindex $region_anchors [nearest $region_anchors $point]] x y
    lappend distances [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
  }
  set distances [lsort -real $distances]
  puts $report [format "region %s: %d registers over %.0f um2, %d groups, median distance %.1f um, 90%% within %.1f um" \
    $region [llength $points] $area $count [lindex $distances [expr {[llength $distances] / 2}]] \
    [lindex $distances [expr {int(0.9 * ([llength $distances] - 1))}]]]

  set group 0
  foreach anchor $region_anchors {
    lassign $anchor x y
    set tag spare_${region}_$group
    puts $report [format "  group %s at %.1f %.1f um" $tag $x $y]
    foreach {kind master number} $group_cells {
      for {set index 0} {$index < $number} {incr index} {
        set inst [new_cell ${tag}_${kind}_$index $master $x $y]
        lappend spares $inst
        dict set anchors [$inst getName] [list $x $y]
      }
    }
    incr group
  }
}

# every input low, a tie cell to each run of loads
set ties {}
set tie_loads $tie_fanout
set current_group ""
foreach inst $spares {
  regexp {^(spare_[a-z0-9]+_[0-9]+)_} [$inst getName] -> tag
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$tie_loads >= $tie_fanout || $tag ne $current_group} {
      set current_group $tag
      set tie_name ${tag}_tielo_[llength [lsearch -all -glob $ties ${tag}_tielo_*]]
      lassign [dict get $anchors [$inst getName]] x y
      set tie [new_cell $tie_name $tie_cell $x $y]
      lappend ties $tie_name
      set tie_net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm L] connect $tie_net
      $tie setDoNotTouch 1
      dict set anchors $tie_name [list $x $y]
      set tie_loads 0
    }
    $iterm connect $tie_net
    incr tie_loads
  }
}

# dont_touch keeps repair off the gates and ties, and the flops stay free because a dont_touch flop stops
# the tree builder
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# every other placed cell is locked while the spares are legalized, so the design keeps its placement
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $anchors [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# counts, area share and the distance that legalizing moved each spare from its anchor
set kinds [dict create]
set spare_area 0.0
set farthest 0.0
dict for {name anchor} $anchors {
  set inst [$block findInst $name]
  regexp {_([a-z0-9]+)_[0-9]+$} $name -> kind
  dict incr kinds $kind
  set spare_area [expr {$spare_area + [inst_area $inst]}]
  lassign [$inst getLocation] x y
  lassign $anchor anchor_x anchor_y
  set farthest [expr {max($farthest, abs($x / double($dbu) - $anchor_x) + abs($y / double($dbu) - $anchor_y))}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![physical_only $master]} {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
  }
}
set design_area [expr {$cell_area - $spare_area}]
dict for {kind number} $kinds {
  puts $report "kind $kind: $number"
}
puts $report [format "spare cells %d, %.1f um2, %.2f%% of the design's %.1f um2 of standard cells" [dict size $anchors] \
  $spare_area [expr {100.0 * $spare_area / $design_area}] $design_area]
puts $report [format "farthest spare from its anchor %.1f um" $farthest]
close $report

save_stage spares
