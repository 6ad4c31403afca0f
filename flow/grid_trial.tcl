# a trial grid on the routed block, for the IR check alone: signal wires are left as they are, so the
# result is no layout, only a DEF whose supply nets carry the trial straps
source flow/settings.tcl
read_db [env_or TRIAL_SOURCE $build_dir/final/$design.odb]

foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  foreach wire [$supply getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# named sets of strap sizes for flow/pdn_grid.tcl; a size given in the environment still wins
set grid_sets {
  release {}
  grade {GRID_M7_PITCH 2.16 GRID_MACRO_M5_PITCH 1.08 GRID_MACRO_M6_WIDTH 0.544}
}
set grid_set [env_or GRID_SET release]
if {![dict exists $grid_sets $grid_set]} {
  error "unknown grid set $grid_set, not one of [dict keys $grid_sets]"
}
dict for {name value} [dict get $grid_sets $grid_set] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
puts "grid set $grid_set"

source flow/pdn_grid.tcl

set trial_dir [env_or TRIAL_DIR $build_dir/grid_trial]
file mkdir $trial_dir/final
write_def $trial_dir/final/$design.def
