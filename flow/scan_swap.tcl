source flow/settings.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# plain flops to scan flops of the same drive and flavour
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    continue
  }
  if {[string match $scan_exclude_pattern $name]} {
    lappend kept "$name $master"
    continue
  }
  if {![regexp $scan_flop_pattern $master -> drive flavour]} {
    error "flop $name of $master has no scan equivalent"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavour for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  # shift input waits on the stitch, and meanwhile repeats D so that neither mode changes
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

set report [open $report_dir/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name $kept {
  puts $report "kept $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] kept"

save_stage scan
