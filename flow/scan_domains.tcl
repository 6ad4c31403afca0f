proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

# clock ports behind a clock pin, through buffers, gates and muxes
set roots_of_net [dict create]
proc clock_roots {net} {
  global roots_of_net
  if {[dict exists $roots_of_net $net]} {
    return [dict get $roots_of_net $net]
  }
  dict set roots_of_net $net {}
  set roots {}
  set driver [driver_of $net]
  if {[lindex $driver 0] eq "port"} {
    set roots [list [lindex $driver 1]]
  } elseif {[lindex $driver 0] eq "pin"} {
    set inst [[lindex $driver 1] getInst]
    set master [$inst getMaster]
    if {![is_sequential $master]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend roots {*}[clock_roots [$iterm getNet]]
      }
    }
  }
  set roots [lsort -unique $roots]
  dict set roots_of_net $net $roots
  return $roots
}

proc flop_domain {inst} {
  set domains {}
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach root [clock_roots $net] {
    if {[lsearch -exact $::functional_clocks $root] >= 0} {
      lappend domains $root
    }
  }
  return $domains
}

# first stage of a synchronizer: the D cone, within a few gates, holds a flop of another domain
proc is_first_stage {inst {depth_limit 4}} {
  set own [flop_domain $inst]
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth <= $depth_limit && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [driver_of $net]
      if {[lindex $driver 0] ne "pin"} {
        continue
      }
      set source [[lindex $driver 1] getInst]
      set master [$source getMaster]
      if {[is_sequential $master]} {
        if {![$master isBlock]} {
          set domains [flop_domain $source]
          if {[llength $domains] == 1 && $domains ne $own} {
            return 1
          }
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}
