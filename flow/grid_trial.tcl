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

source flow/pdn_grid.tcl

set trial_dir [env_or TRIAL_DIR $build_dir/grid_trial]
file mkdir $trial_dir/final
write_def $trial_dir/final/$design.def
