# planned mean insertion in ps for each mode and corner, from the trial tree on the released outline: the latest
# rising edge with the derates of the constraints. clk_scan reaches the same pins through the clock multiplexers
# and arrives later, so mode shift has a mean of its own.
set planned_mean {
  func {SS 263 TT 204 FF 172}
  shift {SS 276 TT 212 FF 179}
}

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

proc planned_arrival {group corner {mode func}} {
  return [expr {[dict get $::planned_mean $mode $corner] + [dict get $::skew_schedule $group offset $corner]}]
}
