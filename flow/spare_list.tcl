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

# a spare is free while each of its inputs is on a tie cell's net; an ECO that uses it connects them
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set tied 0
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# origin of each cell in um, as placed in the routed block
set table [open $handoff_dir/spare_cells.csv w]
puts $table "name,kind,master,x_um,y_um,free"
set used 0
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  regexp {_([a-z0-9]+)_[0-9]+$} $name -> kind
  lassign [$inst getLocation] x y
  set free [expr {$kind eq "tielo" || [free_spare $inst] ? "yes" : "no"}]
  if {$free eq "no"} {
    incr used
  }
  puts $table [format "%s,%s,%s,%.3f,%.3f,%s" $name $kind [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $free]
}
close $table
puts "spare cells listed: [llength $names], in use: $used"
