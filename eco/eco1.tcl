source flow/settings.tcl
set release_dir [env_or RELEASE_DIR build/bia_slice]
set eco_dir [env_or ECO_DIR build/bia_slice_eco1]
file mkdir $eco_dir/reports
read_db $release_dir/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "release 1.1 has no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# a net is taken only where its driver is what the script expects, so that a database other than release
# 1.1's stops here rather than getting a wrong patch
proc expect_driver {net master inputs} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![info exists driver] || ![string match $master [[$driver getMaster] getName]]} {
    error "[$net getName] is not driven by $master"
  }
  foreach {pin name} $inputs {
    set actual [[$driver findITerm $pin] getNet]
    if {$actual eq "NULL" || [$actual getName] ne [[$::block findNet $name] getName]} {
      error "[$driver getName]/$pin of [$net getName] is not on $name"
    }
  }
  return $net
}

# release 1.1 nets that the change reads
set step_flops {
  u_cfg.drop_beat_step$_SDFF_PP0_
  u_cfg.drop_x_step[0]$_SDFF_PP0_ u_cfg.drop_x_step[1]$_SDFF_PP0_ u_cfg.drop_x_step[2]$_SDFF_PP0_ u_cfg.drop_x_step[3]$_SDFF_PP0_
  u_cfg.drop_y_step[0]$_SDFF_PP0_ u_cfg.drop_y_step[1]$_SDFF_PP0_ u_cfg.drop_y_step[2]$_SDFF_PP0_ u_cfg.drop_y_step[3]$_SDFF_PP0_
}
foreach flop $step_flops {
  dict set step_n [string map {$_SDFF_PP0_ {}} $flop] [pin_net $flop QN]
}

# the status select, not (exec and op_global and op_index = 2), of the saturated read
set op_index_1_n [pin_net {u_cfg.op_index[1]$_SDFFE_PP0P_} QN]
set status_select_n [expect_driver [$block findNet _018792_] OR4x1_* [list B _018791_ C _016683_ D [$op_index_1_n getName]]]
set op_we_n [expect_driver [$block findNet net505] INVx1_* {A _014405_}]
expect_driver [$block findNet _014405_] INVx2_* [list A [[pin_net {u_cfg.op_we$_SDFFE_PP0P_} QN] getName]]
# the core reset as the saturated flag's next state takes it, and acc_wdata[3] gated by it, the data of
# the registers that a write loads
set core_reset [pin_net _085598_ C]
set write_data_3 [expect_driver [$block findNet _018981_] AND2x2_* {A net371}]
set read_3_flop {u_cfg.global_read[3]$_SDFFE_PP0P_}
set read_3_old [pin_net $read_3_flop D]
set clock_leaf [$block findNet clknet_leaf_91__014139_]

# scan: the flop joins chain 4 between two flops of its own clock leaf, so that chain 4 grows from 935 to
# 936 flops, the length of the longest chain
set scan_previous {g_lane[1].u_lane.active_low[0]$_DFFE_PP_}
set scan_next {g_lane[1].u_lane.run_issue$_SDFF_PP0_}
set scan_enable [pin_net $scan_next SE]
set scan_data [pin_net $scan_next SI]
foreach flop [list $scan_previous $scan_next] {
  if {[pin_net $flop CLK] ne $clock_leaf} {
    error "$flop is not on [$clock_leaf getName]"
  }
}

# spares of the group nearest to u_cfg's status and counter registers
set spare_group spare_lane1_2
set free {}
foreach inst [$block getInsts] {
  if {[string match ${spare_group}_* [$inst getName]] && ![string match *_tielo_* [$inst getName]]} {
    regexp {_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    dict lappend free $kind $inst
  }
}

# spares are taken in the order below, each the free one of its kind nearest to the mean of the cells
# that it joins
set new_nets {}
set changed_nets {}
set cut_nets {}
set used {}

proc net_of {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::new_nets $name $net
  return $net
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed_nets $old
    lappend ::cut_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets $net
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]] || [lsearch $::used $inst] >= 0} {
      lappend points [center $inst]
    }
  }
  return $points
}

proc spare {kind output inputs {sinks {}}} {
  set points {}
  foreach {pin net} $inputs {
    set points [concat $points [net_points $net]]
  }
  foreach sink $sinks {
    lappend points [center $sink]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  set best_distance Inf
  foreach inst [dict get $::free $kind] {
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $kind spare in $::spare_group"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  lappend ::used $best
  # a spare is dont_touch so that repair leaves it alone, and it stays so once it is in use
  $best setDoNotTouch 0
  foreach {pin net} $inputs {
    attach [$best findITerm $pin] $net
  }
  if {$output ne ""} {
    set out [expr {[string match SDF* [[$best getMaster] getName]] ? "QN" : "Y"}]
    attach [$best findITerm $out] [net_of $output]
  }
  $best setDoNotTouch [expr {![string match SDF* [[$best getMaster] getName]]}]
  return $best
}

# any drop step: nand2 pairs of the inverted step bits, then nor2, then nand2 back to the or of eight
set n [lmap register {drop_x_step[1] drop_x_step[2] drop_x_step[3] drop_y_step[0] drop_x_step[0] drop_y_step[1] drop_y_step[2] drop_y_step[3]} {
  dict get $step_n u_cfg.$register
}]
spare nand2 eco1_drop_x12 [list A [lindex $n 0] B [lindex $n 1]]
spare nand2 eco1_drop_x3y0 [list A [lindex $n 2] B [lindex $n 3]]
spare nand2 eco1_drop_x0y1 [list A [lindex $n 4] B [lindex $n 5]]
spare nand2 eco1_drop_y23 [list A [lindex $n 6] B [lindex $n 7]]
spare nor2 eco1_no_drop_a [list A [net_of eco1_drop_x12] B [net_of eco1_drop_x3y0]]
spare nor2 eco1_no_drop_b [list A [net_of eco1_drop_x0y1] B [net_of eco1_drop_y23]]
spare nand2 eco1_drop_xy [list A [net_of eco1_no_drop_a] B [net_of eco1_no_drop_b]]

# clear: a write of STATUS with bit 3 set
spare nor2 eco1_status_write [list A $status_select_n B $op_we_n]
# not kept: the flag is clear or being cleared
spare ao22 eco1_drop_keep_n [list A1 [net_of eco1_dropped_n] A2 [net_of eco1_dropped_n] B1 [net_of eco1_status_write] B2 $write_data_3]
spare nand2 eco1_drop_hold [list A [dict get $step_n u_cfg.drop_beat_step] B [net_of eco1_drop_keep_n]]
spare nor2 eco1_drop_none [list A [net_of eco1_drop_xy] B [net_of eco1_drop_hold]]
spare nor2 eco1_dropped_next [list A $core_reset B [net_of eco1_drop_none]]

# the flag, clocked from the leaf of its scan neighbours
set flag [spare sdfh eco1_dropped_n [list D [net_of eco1_dropped_next] CLK $clock_leaf SE $scan_enable SI $scan_data]]
attach [[find_inst $scan_next] findITerm SI] [net_of eco1_dropped_n]

# read: bit 3 of global_read takes the flag when STATUS is read
spare nor2 eco1_status_read [list A $status_select_n B $core_reset]
spare inv eco1_dropped [list A [net_of eco1_dropped_n]]
spare ao22 eco1_read_3_next [list A1 [net_of eco1_status_read] A2 [net_of eco1_dropped] B1 $read_3_old B2 $read_3_old] [list [find_inst $read_3_flop]]
attach [[find_inst $read_3_flop] findITerm D] [net_of eco1_read_3_next]

# chain 4 with the flag after its scan neighbour, for the scan shift check and the tester
set channel [open $release_dir/cts_scan_chains.txt]
set lines [split [string trimright [read $channel]] "\n"]
close $channel
set chains {}
set chain ""
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\d+) (.*)$} $line -> chain domain length inversions ports]} {
    dict set chains $chain header [list $domain $length $inversions $ports]
    dict set chains $chain flops {}
  } elseif {[regexp {^\s+\d+ (\S+)$} $line -> name]} {
    dict with chains $chain {
      lappend flops $name
      if {$name eq $scan_previous} {
        lappend flops [$flag getName]
      }
    }
  } elseif {$chain eq ""} {
    lappend preamble $line
  }
}
set channel [open $eco_dir/cts_scan_chains.txt w]
puts $channel [join $preamble "\n"]
puts $channel "# release 1.2: [$flag getName] (STATUS.dropped) follows $scan_previous in chain 4"
dict for {chain entry} $chains {
  lassign [dict get $entry header] domain length inversions ports
  set flops [dict get $entry flops]
  # every scan flop has only QN, so each one inverts
  puts $channel [format "chain %d %s %d %d %s" $chain $domain [llength $flops] [expr {$inversions + [llength $flops] - $length}] $ports]
  set position 0
  foreach name $flops {
    puts $channel "  $position $name"
    incr position
  }
}
close $channel

# a net that lost a pin loses its wires, since a branch to that pin would now touch another net. A net
# that only gained pins keeps its wires, and the router adds the branches.
set changed_nets [lsort -unique $changed_nets]
set cut_nets [lsort -unique $cut_nets]
set channel [open $eco_dir/changed_nets.txt w]
set lengths [open $eco_dir/reports/eco1_release_lengths.txt w]
foreach net $changed_nets {
  set wire [$net getWire]
  puts $lengths [format "%s %.1f" [$net getName] [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]]
  if {[lsearch -exact $cut_nets $net] >= 0 && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel [$net getName]
}
close $channel
close $lengths

# the spares in use, where release 1.1 placed them, and the farthest cell that each one talks to
set channel [open $eco_dir/reports/eco1_spares.txt w]
foreach inst $used {
  lassign [center $inst] x y
  set farthest 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal]} {
        lassign [center [$other getInst]] ox oy
        set farthest [expr {max($farthest, abs($ox - $x) + abs($oy - $y))}]
      }
    }
  }
  set output [[lindex [lsearch -inline -all -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}] NULL] 0] getName]
  puts $channel [format "%-24s %-22s %-20s at %6.1f %6.1f um, farthest cell %5.1f um" [$inst getName] [[$inst getMaster] getName] \
    $output $x $y $farthest]
}
close $channel
puts "spares used: [llength $used], nets to route: [llength $changed_nets], of them routed anew: [llength $cut_nets]"

write_db $eco_dir/connect.odb
write_def $eco_dir/connect.def
