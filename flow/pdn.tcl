source flow/settings.tcl
load_stage scan

source flow/pdn_grid.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
