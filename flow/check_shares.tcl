source flow/settings.tcl
source flow/stage_report.tcl
set stage [env_or SHARES_STAGE route]
read_db $build_dir/$stage.odb
set hold_buffer_share_limit [env_or HOLD_BUFFER_LIMIT $hold_buffer_share_limit]
set hold_buffer_count_limit [env_or HOLD_BUFFER_COUNT_LIMIT $hold_buffer_count_limit]
set slvt_share_limit [env_or SLVT_LIMIT $slvt_share_limit]

# outline ratio and utilization of the routed block
set block [ord::get_db_block]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set ratio_ok [expr {abs($ratio - 1.4) <= 0.01}]
puts [format "%s outline %.3f x %.3f um, ratio %.3f, planned 1.4" [expr {$ratio_ok ? "PASS" : "FAIL"}] \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $ratio]

set text [open $build_dir/reports/shares_$stage.txt w]
report_cell_shares $text [read_hold_buffers $build_dir/${stage}_hold_buffers.txt]
close $text
set text [open $build_dir/reports/shares_$stage.txt]
set lines [read $text]
close $text
puts -nonewline $lines
set failures [regexp -all -line {^FAIL} $lines]
if {!$ratio_ok} {
  incr failures
}
exit [expr {$failures > 0}]
