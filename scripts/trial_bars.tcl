lassign $argv report wns_bar loop_bar check
if {$check eq ""} {
  puts "usage: trial_bars.tcl REPORT WNS_BAR LOOP_BAR CHECK"
  exit 1
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# the propagated case of placed_timing.tcl on the trial tree
if {[catch {open $report} channel]} {
  fail "trial bars: no report $report"
}
set found {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(PASS|FAIL) propagated .*forward register (-?[0-9.]+)\).* WNS (-?[0-9.]+) TNS} $line -> verdict forward wns]} {
    lappend found [list $forward $wns]
  }
}
close $channel
if {[llength $found] != 1} {
  fail "trial bars: [llength $found] propagated results in $report, 1 expected"
}
lassign [lindex $found 0] forward wns

set failures 0
set wns_pass [expr {$wns >= $wns_bar}]
set loop_pass [expr {$forward >= $loop_bar}]
puts [format "%s trial tree WNS at SS: %+.1f ps, bar %+g ps" [expr {$wns_pass ? "PASS" : "FAIL"}] $wns $wns_bar]
# the trial tree carries the read group's edit, so its arrivals hold the early rclk
puts [format "%s merge loop into the forward register: %+.1f ps on the trial tree with the read group's edit, bar %+g ps" \
  [expr {$loop_pass ? "PASS" : "FAIL"}] $forward $loop_bar]
incr failures [expr {!$wns_pass + !$loop_pass}]
if {!$check} {
  puts "trial bars reported, not held: $failures failing"
  exit 0
}
exit [expr {$failures > 0}]
