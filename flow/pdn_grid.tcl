# strap sizes; the trial script overrides them through the environment
set rail_width 0.018
set m5_width [env_or GRID_M5_WIDTH 0.12]
set m5_pitch [env_or GRID_M5_PITCH 5.376]
set m6_width [env_or GRID_M6_WIDTH 0.288]
set m6_pitch [env_or GRID_M6_PITCH 5.376]
set m7_width [env_or GRID_M7_WIDTH 0.544]
set m7_pitch [env_or GRID_M7_PITCH 4.32]
# M8 and M9 at their widest (2.0 um) with the 1.0 um spacing that wide metal needs
set mesh_width [env_or GRID_MESH_WIDTH 2.0]
set mesh_pitch [env_or GRID_MESH_PITCH 6.0]
set macro_m5_width [env_or GRID_MACRO_M5_WIDTH 0.12]
set macro_m5_pitch [env_or GRID_MACRO_M5_PITCH 2.16]
set macro_m6_width [env_or GRID_MACRO_M6_WIDTH 0.288]
set macro_m6_pitch [env_or GRID_MACRO_M6_PITCH 2.688]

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
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0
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
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 0.6
if {$macro_m6_width > 0} {
  add_pdn_stripe -grid macros -layer M6 -width $macro_m6_width -pitch $macro_m6_pitch -offset 0.6
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
global_connect
