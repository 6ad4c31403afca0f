# planned mean insertion in ps for each mode and corner, from the derivative's trial tree at 1.0 ns: the
# latest rising edge with the derates of the constraints. clk_scan reaches the same pins through the clock
# multiplexers and arrives later, so mode shift has a mean of its own.
set planned_mean {
  func {SS 243 TT 187 FF 157}
  shift {SS 256 TT 196 FF 164}
}

# each group's planned arrival is the mean plus its offset, in both modes. Every group is at the mean: an
# offset adds hold exposure at FF, and the merge loop's forward end keeps well over the 41 ps bar of the trial
# tree with rclk on time, so the read group needs no early arrival.
set skew_schedule {
  bank_read {
    pins {^u_slice\.g_bank\[[0-9]+\]\.u_bank\.u_ram\.u_macro/rclk$}
    offset {SS 0 TT 0 FF 0}
  }
  bank_write {
    pins {^u_slice\.g_bank\[[0-9]+\]\.u_bank\.u_ram\.u_macro/wclk$}
    offset {SS 0 TT 0 FF 0}
  }
  bank_loop {
    pins {^u_slice\.g_bank\[[0-9]+\]\.u_bank\.forward_data\[[0-9]+\]\$[^/]*/CLK$}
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
