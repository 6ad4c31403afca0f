source flow/settings.tcl
source flow/stage_report.tcl
set eco_dir [env_or ECO_DIR build/bia_slice_eco1]
set final_dir $eco_dir/final

# the spliced DEF is the layout; every later view is read from it
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $final_dir/$design.def
set block [ord::get_db_block]

# the router's own rule check over the whole block, which holds release 1.1's wires and the ECO's
detailed_route -check_only -output_drc $eco_dir/reports/eco1_drc.rpt
set drc_count 0
if {[file exists $eco_dir/reports/eco1_drc.rpt]} {
  set channel [open $eco_dir/reports/eco1_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# the database and netlist go out ahead of extraction
write_db $eco_dir/eco1.odb
write_db $final_dir/$design.odb
write_verilog $final_dir/$design.v

set ::clock_tree_built 1
foreach corner {SS TT FF} {
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
dict for {mode file} $mode_sdc {
  read_sdc -mode $mode $file
}
foreach mode [dict keys $mode_sdc] {
  foreach corner {SS TT FF} {
    define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [concat [cell_libs $corner] $macro_libs]
  }
}
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/$design.spef
file copy -force $final_dir/$design.spef $eco_dir/eco1.spef
read_spef $final_dir/$design.spef

# routed length of each changed net, before and after
set lengths [open $eco_dir/reports/eco1_release_lengths.txt]
set table [open $eco_dir/reports/eco1_nets.txt w]
puts $table "net pins release_um eco_um"
foreach line [split [string trim [read $lengths]] "\n"] {
  lassign $line name before
  set net [$block findNet $name]
  set wire [$net getWire]
  puts $table [format "%s %d %.1f %.1f" $name [llength [$net getITerms]] $before \
    [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]]
}
close $lengths
close $table

# the new paths in every scene: into the flag, out of it, and into the read of bit 3
set report [open $eco_dir/reports/eco1.txt w]
puts $report "router violations over the block $drc_count"
report_scene_slack "after the eco" $report
set flag [get_cells spare_lane1_2_sdfh_4]
set read_3 [get_cells {u_cfg.global_read[3]$_SDFFE_PP0P_}]
foreach scene [scene_names] {
  foreach {title options} [list \
    "into the flag" [list -to [get_pins -of_objects $flag -filter "direction == input"]] \
    "from the flag" [list -from [get_pins -of_objects $flag -filter "is_clock == 1"]] \
    "into bit 3 of the read" [list -to [get_pins -of_objects $read_3 -filter "name == D"]]] {
    foreach delay {max min} {
      set paths [find_timing_paths {*}$options -path_delay $delay -scene $scene]
      if {[llength $paths] == 0} {
        error "no $delay path $title in $scene"
      }
      set path [lindex $paths 0]
      puts $report [format "%s %s %s: slack %.1f ps at %s" $scene $delay $title [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -to [get_pins -of_objects $flag -filter "direction == input"] \
    -format full_clock_expanded > $eco_dir/reports/eco1_${scene}_flag_setup.rpt
  report_checks -scenes $scene -path_delay min -through [get_nets eco1_*] -group_path_count 5 \
    -format full_clock_expanded > $eco_dir/reports/eco1_${scene}_new_hold.rpt
}
if {$drc_count > 0} {
  error "$drc_count router violations over the block"
}
