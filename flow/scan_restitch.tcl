# Scan order that follows the clock tree, sourced by the clock-tree stage once the tree is built and ahead of
# timing repair.
#
# The chains were stitched from global placement, before the tree existed, so a flop's scan neighbour often sat
# under another clock gate or leaf buffer, and every such step had to be padded for the skew between the two
# branches. Here each domain's flops are ordered by a walk of its clock tree from the domain's clock multiplexer:
# depth first, each node's children taken nearest first from where the walk stands, and the flops under one leaf
# buffer nearest first. Flops that share a leaf buffer are then neighbours, and the leaves of one clock gate follow
# one another. The walk is cut into the domain's chains with the lengths that they had, so the scan ports, the
# chain count and each chain's length and domain stay as the integration notes give them. A chain still never
# ends on a synchronizer's first stage. Where the walk steps from one gate branch to another, the step is left to
# hold repair, which pads the SI pin alone, since that is the only load that misses.
#
# Needs flow/scan_domains.tcl and the stitch stage's chain list; writes $build_dir/cts_scan_chains.txt.

source flow/scan_domains.tcl

namespace eval restitch {
  variable block [ord::get_db_block]
}

proc restitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the clock net that feeds a tree cell: a gate's CLK, a buffer's A; none above a domain's clock multiplexer
proc restitch::parent_net {net} {
  set driver [driver_of $net]
  if {[lindex $driver 0] ne "pin"} {
    return ""
  }
  set inst [[lindex $driver 1] getInst]
  set master [[$inst getMaster] getName]
  if {[string match *u_clkmux_* [$inst getName]]} {
    return ""
  }
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^BUF} $master]} {
    return [[$inst findITerm A] getNet]
  }
  return ""
}

proc restitch::gate_of {net} {
  for {set walk $net} {$walk ne ""} {set walk [parent_net $walk]} {
    set driver [driver_of $walk]
    if {[lindex $driver 0] eq "pin"} {
      set inst [[lindex $driver 1] getInst]
      if {[string match ICG* [[$inst getMaster] getName]] || [string match *u_clkmux_* [$inst getName]]} {
        return [$inst getName]
      }
    }
  }
  return ""
}

# walk one subtree, appending flops to the order; returns where the walk ends
proc restitch::walk {net position} {
  variable children
  variable leaves
  variable centroid
  variable order
  set items {}
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lappend items [list net $child [dict get $centroid $child]]
    }
  }
  if {[dict exists $leaves $net]} {
    foreach inst [dict get $leaves $net] {
      lappend items [list flop $inst [center $inst]]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set d [distance $position [lindex $item 2]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $items $best] kind object location
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set position $location
    } else {
      set position [walk $object $position]
    }
  }
  return $position
}

proc restitch::read_chains {file} {
  set chains {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) \d+ (\S+) (\S+)$} $line -> index clock length scan_in scan_out]} {
      dict set chains $index [dict create clock $clock length $length scan_in $scan_in scan_out $scan_out flops {}]
    } elseif {[regexp {^\s+\d+ (\S+)$} $line -> name]} {
      dict with chains $index {
        lappend flops $name
      }
    }
  }
  close $channel
  return $chains
}

proc restitch::output_net {inst} {
  variable block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_restitch_[incr ::restitch::net_count]"]
    $iterm connect $net
  }
  return $net
}

proc restitch::reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# the net behind scan_in's port buffer, and the pin through which scan_out's port buffer is driven
proc restitch::port_ends {scan_in scan_out} {
  variable block
  set in_net [[$block findBTerm $scan_in] getNet]
  set head $in_net
  foreach iterm [$in_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set head [[$inst findITerm Y] getNet]
    }
  }
  set out_net [[$block findBTerm $scan_out] getNet]
  set driver [driver_of $out_net]
  if {[lindex $driver 0] eq "pin" && [regexp {^BUF} [[[[lindex $driver 1] getInst] getMaster] getName]]} {
    return [list $head [[[lindex $driver 1] getInst] findITerm A] pin]
  }
  return [list $head [$block findBTerm $scan_out] port]
}

set restitch::net_count 0
set restitch_chains [restitch::read_chains $build_dir/scan_chains.txt]
set restitch_block $restitch::block

# the clock tree above every chained flop, by net
set restitch::children [dict create]
set restitch::leaves [dict create]
set restitch_roots [dict create]
set restitch_domain_flops [dict create]
dict for {index chain} $restitch_chains {
  foreach name [dict get $chain flops] {
    set inst [$restitch_block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name of chain $index is not in the block"
    }
    dict lappend restitch_domain_flops [dict get $chain clock] $inst
    set net [[$inst findITerm CLK] getNet]
    dict lappend restitch::leaves $net $inst
    set walk $net
    while {1} {
      set up [restitch::parent_net $walk]
      if {$up eq ""} {
        dict set restitch_roots [dict get $chain clock] $walk 1
        break
      }
      set known [dict exists $restitch::children $up]
      if {!$known || [lsearch -exact [dict get $restitch::children $up] $walk] < 0} {
        dict lappend restitch::children $up $walk
      }
      if {$known} {
        break
      }
      set walk $up
    }
  }
}

# centroid of each subtree's flops
set restitch::centroid [dict create]
proc restitch::sum_of {net} {
  variable children
  variable leaves
  variable centroid
  set x 0
  set y 0
  set count 0
  if {[dict exists $leaves $net]} {
    foreach inst [dict get $leaves $net] {
      lassign [center $inst] fx fy
      incr x $fx
      incr y $fy
      incr count
    }
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lassign [sum_of $child] cx cy ccount
      incr x $cx
      incr y $cy
      incr count $ccount
    }
  }
  dict set centroid $net [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
  return [list $x $y $count]
}

set restitch_old_orders {}
dict for {index chain} $restitch_chains {
  lappend restitch_old_orders [lmap name [dict get $chain flops] {$restitch_block findInst $name}]
}

# order each domain, starting where its first chain's scan input enters
set restitch_lines {}
dict for {clock roots} $restitch_roots {
  set indices {}
  dict for {index chain} $restitch_chains {
    if {[dict get $chain clock] eq $clock} {
      lappend indices $index
    }
  }
  set first_port [$restitch_block findBTerm [dict get $restitch_chains [lindex $indices 0] scan_in]]
  set box [$first_port getBBox]
  set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set restitch::order {}
  foreach root [dict keys $roots] {
    restitch::sum_of $root
  }
  set pending [dict keys $roots]
  while {[llength $pending]} {
    set best [lindex $pending 0]
    foreach root $pending {
      if {[restitch::distance $position [dict get $restitch::centroid $root]] < \
          [restitch::distance $position [dict get $restitch::centroid $best]]} {
        set best $root
      }
    }
    set pending [lsearch -all -inline -not -exact $pending $best]
    set position [restitch::walk $best $position]
  }
  if {[llength $restitch::order] != [llength [dict get $restitch_domain_flops $clock]]} {
    error "the walk of $clock reached [llength $restitch::order] of [llength [dict get $restitch_domain_flops $clock]] flops"
  }

  # cut into the domain's chains, each as long as it was
  set start 0
  foreach index $indices {
    set length [dict get $restitch_chains $index length]
    set ordered [lrange $restitch::order $start [expr {$start + $length - 1}]]
    incr start $length
    # never end on a synchronizer's first stage
    set tail [expr {[llength $ordered] - 1}]
    while {$tail >= 0 && [is_first_stage [lindex $ordered $tail]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "every flop of chain $index is a synchronizer's first stage"
    }
    if {$tail != [llength $ordered] - 1} {
      set last [lindex $ordered $tail]
      set ordered [linsert [lreplace $ordered $tail $tail] end $last]
    }
    dict set restitch_chains $index order $ordered
  }
}

# stitch: scan_in's buffered net to the first SI, each QN to the next SI, the last QN to scan_out's buffer
dict for {index chain} $restitch_chains {
  lassign [restitch::port_ends [dict get $chain scan_in] [dict get $chain scan_out]] head tail kind
  dict set restitch_chains $index head $head
  dict set restitch_chains $index tail $tail
  dict set restitch_chains $index tail_kind $kind
}
dict for {index chain} $restitch_chains {
  set previous [dict get $chain head]
  foreach inst [dict get $chain order] {
    restitch::reconnect [$inst findITerm SI] $previous
    set previous [restitch::output_net $inst]
  }
  # scan_out's port buffer is kept from repair, so its hold is lifted for the new connection alone
  set tail [dict get $chain tail]
  set kept 0
  if {[dict get $chain tail_kind] eq "pin"} {
    set kept [[$tail getInst] isDoNotTouch]
    [$tail getInst] setDoNotTouch 0
  }
  if {[$tail getNet] ne "NULL"} {
    $tail disconnect
  }
  $tail connect $previous
  if {$kept} {
    [$tail getInst] setDoNotTouch 1
  }
}

# buffers and ties that the old order left without loads
set removed 1
set restitch_removed 0
while {$removed} {
  set removed 0
  foreach inst [$restitch_block getInsts] {
    if {![regexp {^(TIEHI|TIELO|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      incr restitch_removed
      set removed 1
    }
  }
}
foreach net [$restitch_block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# neighbours by what their clocks share
proc restitch::unit_of {name} {
  return [lindex [split $name .] 0]
}
proc restitch::pair_kinds {orders} {
  set pairs [dict create]
  foreach order $orders {
    for {set i 1} {$i < [llength $order]} {incr i} {
      set a [lindex $order [expr {$i - 1}]]
      set b [lindex $order $i]
      set net_a [[$a findITerm CLK] getNet]
      set net_b [[$b findITerm CLK] getNet]
      if {$net_a eq $net_b} {
        set kind "one leaf buffer"
      } elseif {[gate_of $net_a] eq [gate_of $net_b]} {
        set kind "one gate branch"
      } elseif {[unit_of [$a getName]] eq [unit_of [$b getName]]} {
        set kind "across branches"
      } else {
        set kind "across units"
      }
      dict incr pairs $kind
    }
  }
  set summary {}
  foreach kind {"one leaf buffer" "one gate branch" "across branches" "across units"} {
    lappend summary "$kind [expr {[dict exists $pairs $kind] ? [dict get $pairs $kind] : 0}]"
  }
  return [join $summary {, }]
}
set restitch_orders {}
dict for {index chain} $restitch_chains {
  lappend restitch_orders [dict get $chain order]
}
set restitch_after [restitch::pair_kinds $restitch_orders]
set restitch_before [restitch::pair_kinds $restitch_old_orders]

set channel [open $build_dir/cts_scan_chains.txt w]
puts $channel "# chain domain length inversions scan_in scan_out, then the flops from scan_in to scan_out"
puts $channel "# order from the clock tree (flow/scan_restitch.tcl)"
dict for {index chain} $restitch_chains {
  set length [llength [dict get $chain order]]
  puts $channel "chain $index [dict get $chain clock] $length $length [dict get $chain scan_in] [dict get $chain scan_out]"
  set position 0
  foreach inst [dict get $chain order] {
    puts $channel "  $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $channel

puts "scan neighbours in the placement order: $restitch_before"
puts "scan neighbours in the clock-tree order: $restitch_after; $restitch_removed cells of the old order removed"
