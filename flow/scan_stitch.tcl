source flow/settings.tcl
source flow/scan_domains.tcl
load_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rough placement for the chain order
global_placement -density $place_density

# scan flops by domain
set flops {}
set domain_of [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domains [flop_domain $inst]
  if {[llength $domains] != 1} {
    error "flop [$inst getName] has clock roots {$domains}"
  }
  dict set domain_of $inst [lindex $domains 0]
  lappend flops $inst
  if {[is_first_stage $inst]} {
    dict set first_stages $inst 1
  }
}

# chains per domain by flop count: one each, then each further chain to the longest
set counts [dict create]
foreach clock $functional_clocks {
  dict set counts $clock 0
}
dict for {inst clock} $domain_of {
  dict incr counts $clock
}
set chains_of [dict create]
foreach clock $functional_clocks {
  if {[dict get $counts $clock] == 0} {
    error "no scan flops in domain $clock"
  }
  dict set chains_of $clock 1
}
for {set assigned [llength $functional_clocks]} {$assigned < $scan_chain_count} {incr assigned} {
  set longest [lindex $functional_clocks 0]
  foreach clock $functional_clocks {
    if {[dict get $counts $clock] * [dict get $chains_of $longest] > [dict get $counts $longest] * [dict get $chains_of $clock]} {
      set longest $clock
    }
  }
  dict incr chains_of $longest
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order by location: columns from west to east, each column in bands from south to north,
# every other band from east to west
set band [expr {round(4.0 * $dbu)}]
set chain_flops {}
foreach clock $functional_clocks {
  set members {}
  foreach inst $flops {
    if {[dict get $domain_of $inst] eq $clock} {
      lappend members [list $inst {*}[location $inst]]
    }
  }
  set members [lsort -integer -index 1 $members]
  set chain_total [dict get $chains_of $clock]
  set size [llength $members]
  for {set column 0} {$column < $chain_total} {incr column} {
    set first [expr {$column * $size / $chain_total}]
    set last [expr {($column + 1) * $size / $chain_total - 1}]
    set keyed {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set ordered {}
    foreach member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $member 0]
    }
    lappend chain_flops [list $clock $ordered]
  }
}

# a chain never ends on a synchronizer's first stage
set fixed_chains {}
foreach chain $chain_flops {
  lassign $chain clock ordered
  set end [expr {[llength $ordered] - 1}]
  set tail $end
  while {$tail >= 0 && [dict exists $first_stages [lindex $ordered $tail]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "every flop of a $clock chain is a synchronizer's first stage"
  }
  if {$tail != $end} {
    set last [lindex $ordered $tail]
    set ordered [linsert [lreplace $ordered $tail $tail] end $last]
  }
  lappend fixed_chains [list $clock $ordered]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[incr ::scan_net_count]"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# stitch: scan_in[i], SI to QN along the chain, last QN to scan_out[i]
set scan_net_count 0
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain domain length inversions scan_in scan_out, then the flops from scan_in to scan_out"
set index 0
foreach chain $fixed_chains {
  lassign $chain clock ordered
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $ordered {
    connect_input [$inst findITerm SI] $previous
    set previous [output_net $inst]
  }

  # the port's old driver is a tie, or a buffer of one
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_bterm getNet]
  set driver [expr {$old_net eq "NULL" ? "" : [driver_of $old_net]}]
  if {[lindex $driver 0] eq "pin" && [regexp {^BUF} [[[[lindex $driver 1] getInst] getMaster] getName]]} {
    connect_input [[[lindex $driver 1] getInst] findITerm A] $previous
  } else {
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
    }
    $out_bterm connect $previous
  }

  set length [llength $ordered]
  puts $report "chain $index $clock $length $length scan_in\[$index\] scan_out\[$index\]"
  set position 0
  foreach inst $ordered {
    puts $report "  $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  incr index
}
close $report

# ties and nets left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIEHI|TIELO|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# scan_en tree, built here because repair leaves a net under case analysis alone
set tree_master [[ord::get_db] findMaster $scan_en_buffer]
set scan_en [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_en getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set tree_count 0
set tree_buffers {}
while {[llength $loads] > $scan_en_fanout} {
  set located {}
  foreach iterm $loads {
    lappend located [list $iterm {*}[location [$iterm getInst]]]
  }
  set located [lsort -integer -index 1 $located]
  set groups [expr {int(ceil([llength $located] / double($scan_en_fanout)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil([llength $located] / double($columns)))}]
  set next {}
  for {set first 0} {$first < [llength $located]} {incr first $per_column} {
    set column [lsort -integer -index 2 [lrange $located $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $scan_en_fanout} {
      set group [lrange $column $start [expr {$start + $scan_en_fanout - 1}]]
      set buffer [odb::dbInst_create $block $tree_master "scan_en_tree_[incr tree_count]"]
      set net [odb::dbNet_create $block "scan_en_tree_net_$tree_count"]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach member $group {
        lassign $member iterm member_x member_y
        connect_input $iterm $net
        incr x $member_x
        incr y $member_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend tree_buffers $buffer
      lappend next [$buffer findITerm A]
    }
  }
  set loads $next
}
foreach iterm $loads {
  connect_input $iterm $scan_en
}
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

set summary {}
dict for {clock chains} $chains_of {
  lappend summary "$clock $chains chains, [dict get $counts $clock] flops"
}
puts "scan stitch: [join $summary {; }]; [dict size $first_stages] flops capturing from another domain; $tree_count scan_en buffers"

save_stage stitch
