source flow/settings.tcl
set eco_dir [env_or ECO_DIR build/bia_slice_eco1]
set top_layer [env_or ECO_TOP_LAYER M3]

# a scratch session from the DEF: the routed database would keep its old guides for every net
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/connect.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set changed {}
set channel [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the connected DEF"
  }
  dict set changed [$net getName] $net
}
close $channel

# the window that the changed nets' pins span, with room for detours
set x_min Inf
set y_min Inf
set x_max -Inf
set y_max -Inf
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set margin [expr {10 * $dbu}]
set x_min [expr {$x_min - $margin}]
set y_min [expr {$y_min - $margin}]
set x_max [expr {$x_max + $margin}]
set y_max [expr {$y_max + $margin}]

# every other signal net is held as it is: its wires become special wires, which the routers take as fixed
# shapes and never move. Nets clear of the window only lose their wires here, since this DEF is scratch.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    incr held
  }
  odb::dbWire_destroy $wire
}
puts [format "held %d nets in the window %.1f %.1f %.1f %.1f um" $held {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {$value / double($dbu)}}]]

# the changed nets that kept their wires leave them aside while the global router draws their guides on
# the fewest layers, and take them back for the detailed router, which keeps sound wires and adds the
# branches to the new pins. It routes anew a net with wire above its top layer, so that layer is the
# highest of the kept wires.
set tech [ord::get_db_tech]
set kept_level [[$tech findLayer $top_layer] getRoutingLevel]
set kept {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set kept_level [expr {max($kept_level, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  $wire detach
  lappend kept $net $wire
}
set router_top [[$tech findRoutingLayer $kept_level] getName]
puts "[expr {[llength $kept] / 2}] changed nets keep their wires, guides on M2 to $top_layer, router up to $router_top"

set_routing_layers -signal M2-$top_layer
global_route -congestion_report_file $eco_dir/reports/route_congestion_$top_layer.rpt -verbose
foreach {net wire} $kept {
  $wire attach $net
}
detailed_route -output_drc $eco_dir/reports/route_drc_$top_layer.rpt -bottom_routing_layer M2 -top_routing_layer $router_top

set violations 0
if {[file exists $eco_dir/reports/route_drc_$top_layer.rpt]} {
  set channel [open $eco_dir/reports/route_drc_$top_layer.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set open_nets {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
puts "router violations $violations, unrouted nets [llength $open_nets] with M2 to $top_layer"
write_def $eco_dir/route_$top_layer.def
if {$violations > 0 || [llength $open_nets] > 0} {
  exit 1
}
