source flow/settings.tcl
set eco_dir [env_or ECO_DIR build/bia_slice_eco1]
set shapes_file [env_or SHAPES_FILE $eco_dir/reports/eco1_shapes.txt]
read_db [env_or SHAPES_DB $eco_dir/eco1.odb]
set block [ord::get_db_block]
set area [env_or SHAPES_AREA {30 28 96 66}]
lassign [lmap value $area {expr {round($value * [$block getDbUnitsPerMicron])}}] x_min y_min x_max y_max

# cells of the region, then every shape of the changed nets, in database units
set channel [open $shapes_file w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max} {
    continue
  }
  puts $channel "cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set names [open $eco_dir/changed_nets.txt]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
    puts $channel "wire $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $names
close $channel
