set design bia_slice
set platform $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [env_or BUILD_DIR build/$design]
set netlist [env_or NETLIST $build_dir/synth/$design.v]
set sdc_file [env_or SDC_FILE constraints/func.sdc]
set outline_file [env_or OUTLINE_FILE flow/outline.tcl]
set report_dir $build_dir/reports
file mkdir $report_dir

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# floorplan
set aspect_ratio 1.4
set start_utilization 0.53
set core_margin 2.16
set y_grid 0.048
set x_grid 0.432
set macro_halo 2.0
set min_channel 14.0
set max_utilization 0.70
set table_master fakeram_256x64
set bank_master fakeregfile_128x64
set table_west_offset 20.0
set bank_pin_channel 24.0
set bank_pair_gap [expr {2 * $macro_halo}]
set bank_region_share 0.6
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# scan
set scan_chain_count 16
set scan_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$}
set scan_exclude_pattern {*u_rst*}
set functional_clocks {clk_core clk_det clk_ring}
set scan_en_buffer BUFx4_ASAP7_75t_R
set scan_en_fanout 24

# placement
set place_density 0.65

proc read_liberties {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_liberties
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}
