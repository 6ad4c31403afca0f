lassign $argv out_dir file_list sdc_file top
if {$sdc_file eq ""} {
  set sdc_file constraints/func.sdc
}
if {$top eq ""} {
  set top bia_slice
}
file mkdir $out_dir
set_thread_count 4

# slow corner libraries, LVT first, which sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}

# macros last, since their views are in ns and pF
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# cells left out
# DFFHQx4 and DFFLQx4 have no scan twin, the layout swaps in the scan flip-flops, and the RTL instantiates every clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# sources
set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_channel
read_rtl -top $top {*}$sources

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 -group_path_count 10 -format end > $out_dir/endpoints.rpt
report_checks -path_count 1 > $out_dir/worst_path.rpt
