source flow/settings.tcl
load_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.376 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.376 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 8.64 -offset 2.0
# mesh sized for about 2% static drop at 60 mW, the densest that keeps wide M8 and M9 straps 1 um apart
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.76 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.76 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 and V8 arrays break the cut spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids over the M4 supply pins
# the grid's halo stays inside the row halo, or the last rail beside a macro gets no strap
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -macro -cells [list $table_master $bank_master] \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
