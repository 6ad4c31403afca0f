# named sets of strap sizes, where a size given in the environment wins over the set
set grid_sets {
  release {}
  grade {GRID_M7_EAST_PITCH 2.16 GRID_BANK_M5_WIDTH 0.216 GRID_BANK_M6_WIDTH 0.544
    GRID_M8_VDD_END 170.752 GRID_M8_VSS_END 168.592}
}
# the grade's dense M7 starts at a fixed distance west of banks 0 and 4, which puts each VDD strap over the M6
# ends west of banks 0 and 1 on either outline
set bank_west Inf
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
  }
}
set bank_west [expr {$bank_west / double([[ord::get_db_block] getDbUnitsPerMicron])}]
dict set grid_sets grade GRID_M7_EAST_OFFSET [format %.3f [expr {$bank_west - $dense_m7_lead}]]
# The grade's dense M7 begins east of the tables and of the wiring that crowds M7 beside them, and its
# offset puts each VDD strap wholly over the ends of the core M6 straps west of banks 0 and 1, where at the
# released offset an M7 edge overlapped them by 8 and 24 nm, too little for a V6 array. The banks' M5 straps
# are wider at the released pitch, which adds cuts to the V4 and V5 arrays and takes fewer M5 tracks at the
# banks' pins than a halved pitch; the tables keep the released macro grid.
set grid_set [env_or GRID_SET release]
if {![dict exists $grid_sets $grid_set]} {
  error "unknown grid set $grid_set, not one of [dict keys $grid_sets]"
}
set grid_set_sizes [dict get $grid_sets $grid_set]
puts "grid set $grid_set"

proc grid_size {name default} {
  if {[dict exists $::grid_set_sizes $name]} {
    set default [dict get $::grid_set_sizes $name]
  }
  return [env_or $name $default]
}

# strap sizes
set rail_width 0.018
set m5_width [grid_size GRID_M5_WIDTH 0.12]
set m5_pitch [grid_size GRID_M5_PITCH 5.376]
set m6_width [grid_size GRID_M6_WIDTH 0.288]
set m6_pitch [grid_size GRID_M6_PITCH 5.376]
set m7_width [grid_size GRID_M7_WIDTH 0.544]
set m7_pitch [grid_size GRID_M7_PITCH 4.32]
set m7_offset 2.0
# M9 at its widest (2.0 um) with the 1.0 um spacing that wide metal needs
set mesh_width [grid_size GRID_MESH_WIDTH 2.0]
set mesh_pitch [grid_size GRID_MESH_PITCH 6.0]
# the flow's ASAP7 DRC deck asks 1.0 um between M8 edges 1.0 um long or more whatever their width (M8.S.8),
# though the LEF allows 0.04 um below 0.49975 um, so a narrower M8 can't fill more of the layer
set m8_width [grid_size GRID_M8_WIDTH $mesh_width]
set m8_pitch [grid_size GRID_M8_PITCH $mesh_pitch]
set bank_m5_width [grid_size GRID_BANK_M5_WIDTH 0.12]
set bank_m5_pitch [grid_size GRID_BANK_M5_PITCH 2.16]
set bank_m6_width [grid_size GRID_BANK_M6_WIDTH 0.288]
set bank_m6_pitch [grid_size GRID_BANK_M6_PITCH 2.688]
set table_m5_width [grid_size GRID_TABLE_M5_WIDTH 0.12]
set table_m5_pitch [grid_size GRID_TABLE_M5_PITCH 2.16]
set table_m6_width [grid_size GRID_TABLE_M6_WIDTH 0.288]
set table_m6_pitch [grid_size GRID_TABLE_M6_PITCH 2.688]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.2

# M7, with a second pitch from an offset on to the east edge
set m7_east_offset [grid_size GRID_M7_EAST_OFFSET 0]
if {$m7_east_offset > 0} {
  set m7_east_pitch [grid_size GRID_M7_EAST_PITCH $m7_pitch]
  set m7_west_count [expr {int(floor(($m7_east_offset - $m7_offset - $m7_east_pitch / 2) / $m7_pitch + 0.5))}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
    -number_of_straps $m7_west_count
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_east_pitch -offset $m7_east_offset
} else {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
}

add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 and V8 arrays break the cut spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids over the M4 supply pins, one for both masters while their sizes agree
# the grid's halo stays inside the row halo, or the last rail beside a macro gets no strap
set grid_halo [expr {$macro_halo / 2}]
set macro_grids [list banks $bank_master $bank_m5_width $bank_m5_pitch $bank_m6_width $bank_m6_pitch]
if {[list $table_m5_width $table_m5_pitch $table_m6_width $table_m6_pitch] eq
    [list $bank_m5_width $bank_m5_pitch $bank_m6_width $bank_m6_pitch]} {
  set macro_grids [list macros [list $table_master $bank_master] \
    $bank_m5_width $bank_m5_pitch $bank_m6_width $bank_m6_pitch]
} else {
  set macro_grids [concat \
    [list tables $table_master $table_m5_width $table_m5_pitch $table_m6_width $table_m6_pitch] $macro_grids]
}
foreach {grid masters grid_m5_width grid_m5_pitch grid_m6_width grid_m6_pitch} $macro_grids {
  define_pdn_grid -name $grid -macro -cells $masters \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer M5 -width $grid_m5_width -pitch $grid_m5_pitch -offset 0.6
  if {$grid_m6_width > 0} {
    add_pdn_stripe -grid $grid -layer M6 -width $grid_m6_width -pitch $grid_m6_pitch -offset 0.6
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  }
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# The released M8 straps end at the last released M7 strap of their net. The grade keeps those ends, so that
# its abstract shows release 1.2's M8 shapes, and its denser M7 east of them joins M8 no more. The ends are
# the set's GRID_M8_VDD_END and GRID_M8_VSS_END in um, which a block of another outline gives in the
# environment, and 0 leaves a net's M8 whole.
# Only V7 arrays go with the cut. A V8 array past an end would join an M9 strap that the bumps feed, so the
# stage fails on one rather than remove it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cut_v8_arrays {}
foreach {net end} [list VDD [grid_size GRID_M8_VDD_END 0] VSS [grid_size GRID_M8_VSS_END 0]] {
  if {$end <= 0} {
    continue
  }
  set limit [expr {round($end * $dbu)}]
  set trimmed 0
  set removed 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[$box xMax] <= $limit || [lsearch $layers M8] < 0} {
          continue
        }
        if {$layers eq {M7 M8}} {
          odb::dbSBox_destroy $box
          incr removed
        } else {
          lappend cut_v8_arrays [format "%s %s array at x = %.3f to %.3f um, y = %.3f um, past the end at %s um" $net \
            [join $layers -] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] $end]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8" && [$box xMax] > $limit} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] $limit [$box yMax] STRIPE
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
  puts "M8 of $net ends at $end um: $trimmed straps trimmed, $removed V7 arrays removed"
}
if {[llength $cut_v8_arrays]} {
  puts [join [lrange $cut_v8_arrays 0 4] \n]
  error "[llength $cut_v8_arrays] V8 arrays reach past the M8 ends"
}
global_connect
