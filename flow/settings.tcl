set platform $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# designs
# The one-lane derivative holds the slice as u_slice, so its instance names carry that prefix. Each level's
# outline and pins are those of its last release.
set design [env_or DESIGN bia_slice]
switch $design {
  bia_slice {
    set slice_path ""
    set lane_count 2
    set released_outline flow/outline.tcl
    set released_pins flow/pins.tcl
    set default_schedule flow/skew_schedule.tcl
  }
  bia_slice_one_lane {
    set slice_path u_slice.
    set lane_count 1
    set released_outline flow/outline_one_lane.tcl
    set released_pins flow/pins_one_lane.tcl
    set default_schedule flow/skew_schedule_one_lane.tcl
  }
  default {
    error "unknown design $design"
  }
}

set build_dir [env_or BUILD_DIR build/$design]
set netlist [env_or NETLIST $build_dir/synth/$design.v]
set sdc_file [env_or SDC_FILE constraints/func.sdc]
set outline_file [env_or OUTLINE_FILE $released_outline]
set pins_file [env_or PINS_FILE $released_pins]
set schedule_file [env_or SCHEDULE_FILE $default_schedule]
set report_dir $build_dir/reports
file mkdir $report_dir

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef]

# the kit has two fast RVT views of the simple cells, and the older one matches the other corners
proc cell_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
set slow_libs [concat [cell_libs SS] $macro_libs]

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
# the grade's dense M7 starts this far west of banks 0 and 4, at 79.196 um on release 2.0's outline
set dense_m7_lead 6.772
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
# setup repair at placement aims past 0 ps, since endpoints lost up to 35 ps from placement to the trial trees
# at 833 ps and the trial tree must keep +15 ps
set place_setup_margin 40
set port_buffer BUFx2_ASAP7_75t_L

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

# modes and corners after placement: slow and fast for repair, typical for the schedule
set shift_sdc_file [env_or SHIFT_SDC_FILE constraints/shift.sdc]
set mode_sdc [dict create func $sdc_file shift $shift_sdc_file]
set repair_corners {SS FF}

proc read_mode_constraints {} {
  dict for {mode file} $::mode_sdc {
    read_sdc -mode $mode $file
  }
}

proc load_scenes {stage modes corners} {
  read_db $::build_dir/$stage.odb
  foreach corner $corners {
    foreach lib [cell_libs $corner] {
      read_liberty $lib
    }
  }
  foreach lib $::macro_libs {
    read_liberty $lib
  }
  foreach mode $modes {
    read_sdc -mode $mode [dict get $::mode_sdc $mode]
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [concat [cell_libs $corner] $::macro_libs]
    }
  }
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# With TREE_ROOT_SIZED=1 the root of every tree, those behind the clock gates included, is picked from the clock
# buffers by its load, which can leave a small gated group ahead of a large one by up to the skew bound. Off by
# default, so that every tree starts with BUFx16f.
set tree_root_buffers [expr {[env_or TREE_ROOT_SIZED 0] ? $clock_buffers : [list $clock_root_buffer]}]
set macro_clock_gate ICGx4_ASAP7_75t_SL
set clock_wire_layer M5
set clock_tree_layers M5-M6
set clock_tree_options [env_or CTS_OPTIONS {}]
# the kit's M5 and M6 have one wire width, so the trunk rule widens the spacing alone
set clock_ndr_spacing {M5:M6 *2}
set insertion_limit 350
set planned_mean_insertion 280
set unscheduled_skew_limit 80
set schedule_tolerance 15
# a scheduled macro clock pin further than this ahead of the mean plus its offset gets a trim buffer
set schedule_trim 4
set trim_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# A trial trim that is not SLVT is refused when a pin it drives breaks its slew limit at SS. Off for bia_slice:
# a refused trial would change which later trials are timed, and so its layout.
set trim_slew_check [env_or TRIM_SLEW_CHECK 0]
# Raised gates: with the reread on, the mean of the unscheduled clk_core sinks is read again after every raise,
# and the stage fails when the last pass allowed still moves a gate. bia_slice reads it once, in three passes.
set tree_mean_reread [env_or TREE_MEAN_REREAD 0]
set tree_raise_passes [env_or TREE_RAISE_PASSES 3]

# repair after the tree: hold margins from the correlation with sign-off and the open timer (flow/hold_margins.tcl)
set hold_margin 5
# on the global routes hold is repaired to -0.001 ps, which pads nothing: with a margin the repair also pads
# every endpoint that meets hold narrowly, up to 0.6% of the area (939 to 1,106 buffers in the grade's first
# routed runs), and the eco stage repairs hold to the margin on the extracted wires and fails under it
set route_hold_margin -0.001
set shift_port_hold_margin 6
# the kit's hold cells: one of them holds as much delay as two or three buffers
set hold_delay_cells [env_or HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
# setup repair after the tree aims this far past 0 ps: sign-off read setup at least 3.9 ps (release 1.0) and
# 4.3 ps (run 7) above the flow on every endpoint within 100 ps of failing, so the flow need not aim past 0
set setup_margin [env_or SETUP_MARGIN -4]
# the grade's hold-buffer target: at most 2,000 cells and under 2% of the cell area
set hold_buffer_share_limit 2
set hold_buffer_count_limit 2000
set slvt_share_limit 32

# routing
set layer_adjustments {M2 0.45 M3 0.35 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
# each threshold flavour takes fill of its own implant
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set rc_rules $platform/rcx_patterns.rules

# threshold swap on the routed database (flow/vt_swap.tcl), for a level that sets VT_SWAP=1. A data cell leaves
# SLVT for the first flavour, then the next, where every path through it keeps the margin at SS. The margin is
# over the schedule's 15 ps, so that a swapped path still meets when a later clock ECO moves a bank group within
# its tolerance.
set vt_swap [env_or VT_SWAP 0]
set vt_swap_flavours {L R}
set vt_swap_setup_margin 20
