source flow/settings.tcl

set stage [env_or WRITE_GATE_STAGE cts_trial]
set min_slack [env_or WRITE_GATE_MIN_SLACK 0]

# the stage at SS on its propagated clocks, with the router's SPEF once routed and placement estimates before
set ::clock_tree_built 1
load_stage $stage
read_sdc $sdc_file
source $platform/setRC.tcl
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# the write port's enable reaches the macro's wen_in and the enable of the port's clock gate
set pins [get_pins -hierarchical -filter "full_name =~ *u_ram.u_write_gate.u_icg/ENA"]
lappend pins {*}[get_pins -hierarchical -filter "full_name =~ *u_ram.u_macro/wen_in"]
if {[llength $pins] != 16} {
  puts "FAIL found [llength $pins] write enable pins, expected 16"
  exit 1
}

set status 0
foreach pin $pins {
  set name [string map {\\ {}} [get_full_name $pin]]
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL $name: no timed path"
    set status 1
    continue
  }
  set slack [expr {[get_property $path slack]}]
  set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  if {$slack < $min_slack} {
    puts [format "FAIL %s: setup slack %.1f ps at SS, bar %s ps, from %s" $name $slack $min_slack $start]
    set status 1
  } else {
    puts [format "PASS %s: setup slack %.1f ps at SS, from %s" $name $slack $start]
  }
}
report_checks -path_delay max -through [lindex $pins 0] -format full_clock_expanded -digits 1
exit $status
