# Facts for the hold-buffer census and the flow-to-sign-off slack correlation of a routed stage.
# Writes, into CENSUS_DIR:
#   routed_SCENE_min.txt, routed_SCENE_max.txt  endpoint slack of every scene, routed parasitics (end format)
#   before_SCENE_min.txt                         endpoint hold slack with every hold buffer taken out, wires
#                                                estimated from placement
#   flops.tsv                                    register, clock net, clock path from the register up to its port
#   hold_buffers.tsv                             hold buffer, stage that added it, the first buffer of its chain,
#                                                the first driver ahead of the chain, the pins that the chain drives
#   hold_paths.tsv                               for each buffer that no hold buffer drives, the start and end of
#                                                the least hold slack through it over every scene
# With CENSUS_FLAT=MODE:CORNER it loads that one scene alone, as a timing view or a tester reads the block, with the
# clock gates' SE held at 0 in shift (the open timer passes no rising edge through a gate whose SE is 1), and writes
# flat_MODE_CORNER_min.txt and flat_MODE_CORNER_max.txt only.
# scripts/hold_census.py makes the tables from these and from a sign-off run's timing tables.
source flow/settings.tcl
source flow/stage_report.tcl
# driver_of, which the scan stages share
source flow/scan_domains.tcl
set stage [env_or CENSUS_STAGE eco]
set out [env_or CENSUS_DIR $report_dir/census_$stage]
file mkdir $out
set ::clock_tree_built 1
set flat [env_or CENSUS_FLAT ""]
if {$flat ne ""} {
  lassign [split $flat :] flat_mode flat_corner
  load_scenes $stage [list $flat_mode] [list $flat_corner]
  read_spef $build_dir/$stage.spef
  if {$flat_mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  }
  set tag flat_${flat_mode}_[string tolower $flat_corner]
  foreach delay {min max} {
    report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format end > $out/${tag}_$delay.txt
  }
  report_scene_slack $tag
  exit 0
}
load_scenes $stage [dict keys $mode_sdc] $repair_corners
read_spef $build_dir/$stage.spef
# the stage's list, and every other hold buffer by its name, since a list written before the setup repair's own
# hold pass was counted missed those
set hold_buffers [read_hold_buffers $build_dir/${stage}_hold_buffers.txt]
set listed [dict create]
foreach name $hold_buffers {
  dict set listed $name 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set first_hold_buffers [read_hold_buffers $build_dir/cts_hold_buffers.txt]

proc dump_endpoints {prefix delays} {
  foreach scene [scene_names] {
    foreach delay $delays {
      report_checks -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -format end \
        > $::out/${prefix}_${scene}_$delay.txt
    }
  }
}
dump_endpoints routed {min max}

set block [ord::get_db_block]
set is_hold [dict create]
foreach name $hold_buffers {
  dict set is_hold $name 1
}
set from_cts [dict create]
foreach name $first_hold_buffers {
  dict set from_cts $name 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# registers: the clock path from the register's clock pin up to the port, by driving cell
set channel [open $out/flops.tsv w]
puts $channel "register\tmaster\tclock_net\tclock_path"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set path {}
  set walk $net
  for {set depth 0} {$depth < 40 && $walk ne "NULL"} {incr depth} {
    set driver [driver_of $walk]
    if {[lindex $driver 0] eq "port"} {
      lappend path "port:[lindex $driver 1]"
      break
    }
    if {[lindex $driver 0] ne "pin"} {
      break
    }
    set source [[lindex $driver 1] getInst]
    lappend path [plain [$source getName]]
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? [$source findITerm CLK] : "NULL"}]
    if {$input eq "NULL"} {
      # a buffer's A or the clock multiplexer's clock input that the mode selects; both lead to one port tree
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
          break
        }
      }
    }
    if {$input eq "NULL"} {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
          break
        }
      }
    }
    set walk [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  puts $channel "[plain [$inst getName]]\t[$master getName]\t[plain [$net getName]]\t[join $path /]"
}
close $channel

# hold buffers: the first driver that is not one, and the pins that the chain ends on
proc chain_ends {inst} {
  set ends {}
  set output [output_iterm $inst]
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $::is_hold [$load getName]]} {
      lappend ends {*}[chain_ends $load]
    } else {
      lappend ends "[plain [$load getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return $ends
}

set chain_tops {}
set channel [open $out/hold_buffers.tsv w]
puts $channel "buffer\tmaster\tstage\ttop\tdriver\tends"
foreach name $hold_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set walk $inst
  set driver ""
  while {$driver eq ""} {
    set source [driver_of [[$walk findITerm A] getNet]]
    if {[lindex $source 0] eq "port"} {
      set driver [lindex $source 1]
    } elseif {[lindex $source 0] eq "pin"} {
      set up [[lindex $source 1] getInst]
      if {[dict exists $is_hold [$up getName]]} {
        set walk $up
      } else {
        set driver "[plain [$up getName]]/[[[lindex $source 1] getMTerm] getName]"
      }
    } else {
      set driver "none"
    }
  }
  set added [expr {[dict exists $from_cts $name] ? "cts" : "route"}]
  puts $channel "$name\t[[$inst getMaster] getName]\t$added\t[$walk getName]\t$driver\t[join [lsort -unique [chain_ends $inst]] { }]"
  if {$walk eq $inst} {
    lappend chain_tops $name
  }
}
close $channel

set channel [open $out/hold_paths.tsv w]
puts $channel "buffer\tstartpoint\tendpoint\tslack_ps"
foreach name $chain_tops {
  foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] {
    puts $channel "$name\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
  }
}
close $channel

# the same layout without its hold buffers: each buffer's loads go back to the net that feeds it
foreach name $hold_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[output_iterm $inst] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
dump_endpoints before min
report_scene_slack "without hold buffers, placement wires"
puts "census of $stage written to $out"
