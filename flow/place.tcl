source flow/settings.tcl
load_stage stitch

read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port but the clocks
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]

# clk_scan has no clock in this mode, so the port buffering took it for data, and its buffer goes again
set scan_clock [[$block findBTerm clk_scan] getNet]
foreach iterm [$scan_clock getITerms] {
  set buffer [$iterm getInst]
  if {[[$buffer getMaster] getName] ne $port_buffer} {
    continue
  }
  set buffered [[$buffer findITerm Y] getNet]
  foreach load [$buffered getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $scan_clock
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered
}

# the port buffering leaves out inputs under case analysis, such as scan_mode, so these get one by hand
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set tag port_buffer_[incr port_buffers]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $tag -net_name ${tag}_net
}

# repair takes out port buffers that it finds of no use, such as the one of rst_ring_n beside its synchronizer
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [string match clk_* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $report_dir/place.txt w]
puts $report "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $report "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"

set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"

# scan enable tree
set largest 0
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_size 0
while {[llength $tree_nets]} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr tree_size
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend tree_nets [$output getNet]
          }
        }
      }
    }
  }
  set largest [expr {max($largest, $loads)}]
}
puts $report "scan_en_tree_cells $tree_size"
puts $report "scan_en_max_fanout $largest"
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/place_hold.rpt
report_design_area

write_verilog $build_dir/place.v
save_stage place
