# planned mean insertion of clk_core in ps at each corner, from the trial tree: the latest rising edge with the
# derates of the constraints
set planned_mean {SS 257 TT 198 FF 167}

# each group's planned arrival is the mean plus its offset. The read group is early so that read data leaves
# early for the merge loop, whose worst end is the forward register; the offset scales with the mean at TT and FF.
set skew_schedule {
  bank_read {
    pins {^g_bank\[[0-9]+\]\.u_bank\.u_ram\.u_macro/rclk$}
    offset {SS -40 TT -31 FF -26}
  }
  bank_write {
    pins {^g_bank\[[0-9]+\]\.u_bank\.u_ram\.u_macro/wclk$}
    offset {SS 0 TT 0 FF 0}
  }
  bank_loop {
    pins {^g_bank\[[0-9]+\]\.u_bank\.forward_data\[[0-9]+\]\$[^/]*/CLK$}
    offset {SS 0 TT 0 FF 0}
  }
}

proc schedule_group {pin} {
  dict for {group entry} $::skew_schedule {
    if {[regexp [dict get $entry pins] $pin]} {
      return $group
    }
  }
  return ""
}

proc planned_arrival {group corner} {
  return [expr {[dict get $::planned_mean $corner] + [dict get $::skew_schedule $group offset $corner]}]
}
