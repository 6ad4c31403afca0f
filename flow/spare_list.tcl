source flow/settings.tcl
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handoff_dir [env_or HANDOFF_DIR $build_dir/handoff]
file mkdir $handoff_dir

set names {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "no spare cell in $build_dir/final/$design.odb"
}

# origin of each cell in um, as placed in the routed block
set table [open $handoff_dir/spare_cells.csv w]
puts $table "name,kind,master,x_um,y_um"
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  regexp {_([a-z0-9]+)_[0-9]+$} $name -> kind
  lassign [$inst getLocation] x y
  puts $table [format "%s,%s,%s,%.3f,%.3f" $name $kind [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $table
puts "spare cells listed: [llength $names]"
