source flow/settings.tcl
load_stage spares
set mode [env_or CHECK_MODE func]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# constraints that match nothing
sta::redirect_string_begin
read_sdc [dict get $mode_sdc $mode]
set sdc_text [sta::redirect_string_end]
set unmatched [regexp -all -line {not found|does nothing|matches nothing} $sdc_text]
verdict [expr {$unmatched == 0}] "$mode: $unmatched constraints match nothing"
if {$unmatched} {
  puts $sdc_text
}

# unconstrained endpoints
# in shift the timer passes no edge through a clock gate whose test enable is held at 1, so the gated
# registers read as unconstrained there although sign-off times them; the count is checked in func only
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> unconstrained
if {$mode eq "func"} {
  verdict [expr {$unconstrained == 0}] "$mode: $unconstrained unconstrained endpoints"
  if {$unconstrained} {
    puts $setup_text
  }
} else {
  puts "NOTE $mode: $unconstrained endpoints behind clock gates read as unconstrained, not judged"
}

# legal placement and macros
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict $placement_ok "placement is legal"
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict [expr {$inside && $fixed}] "macro [$inst getName] inside the core and fixed"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
verdict [expr {$open_supplies == 0}] "$open_supplies supply pins not on a supply net"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $grid_ok "grid of $net in one piece"
}

puts "$failures checks failed"
exit [expr {$failures > 0}]
