# slew limits of clock pins at SS, in ps
#
# A pin's limit is the lowest of its own max_transition in the slow Liberty (else the library's
# default_max_transition) and any set_max_transition of the constraints on its clocks or the design. The timer
# applies a library's default to outputs alone, so the macro views' 227 ps at rclk and wclk is read here.

proc liberty_text {file} {
  if {![info exists ::liberty_texts($file)]} {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    set ::liberty_texts($file) $data
  }
  return $::liberty_texts($file)
}

proc slow_lib_cell {name} {
  set slow_files [concat [cell_libs SS] $::macro_libs]
  foreach lib_cell [get_lib_cells -quiet */$name] {
    if {[get_property $lib_cell filename] in $slow_files} {
      return $lib_cell
    }
  }
  error "no slow Liberty of $name"
}

proc liberty_slew_limit {cell port} {
  set file [get_property [slow_lib_cell $cell] filename]
  set text [liberty_text $file]
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "no time unit of ps or ns in $file"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]

  if {![regexp -indices "\\ycell\\s*\\(\\s*\"?[string map {\[ \\\[ \] \\\]} $cell]\"?\\s*\\)" $text span]} {
    error "no cell $cell in $file"
  }
  set cell_start [lindex $span 1]
  set cell_end [string length $text]
  if {[regexp -indices -start $cell_start {\n\s*cell\s*\(} $text next]} {
    set cell_end [lindex $next 0]
  }
  set body [string range $text $cell_start $cell_end]
  if {[regexp -indices "\\ypin\\s*\\(\\s*\"?$port\"?\\s*\\)" $body span]} {
    set pin_body [string range $body [lindex $span 1] end]
    if {[regexp -indices {\n\s*(pin|bus|bundle)\s*\(} $pin_body next]} {
      set pin_body [string range $pin_body 0 [lindex $next 0]]
    }
    if {[regexp {\ymax_transition\s*:\s*([0-9.eE+-]+)} $pin_body -> value]} {
      return [expr {$value * $scale}]
    }
  }
  if {[regexp {\ydefault_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
    return [expr {$value * $scale}]
  }
  return ""
}

# limits of the constraints by clock name, and "" for the design, as the timer holds them after read_sdc
proc constraint_slew_limits {} {
  if {[info exists ::constraint_slew_limits]} {
    return $::constraint_slew_limits
  }
  set limits [dict create]
  foreach mode [dict keys $::mode_sdc] {
    set file $::report_dir/slew_limits_$mode.sdc
    write_sdc -mode $mode $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
      if {![string match set_max_transition* $line]} {
        continue
      }
      if {![regexp {^set_max_transition((?: -(?:clock_path|data_path|rise|fall))*) ([0-9.eE+-]+) (.*)$} $line -> options value target]} {
        error "set_max_transition not understood in $file: $line"
      }
      if {[string match "* -data_path*" $options] && ![string match "* -clock_path*" $options]} {
        continue
      }
      if {[regexp {^\[current_design\]$} $target]} {
        set keys [list ""]
      } elseif {[regexp {^\[get_clocks \{?([^\]\}]*)\}?\]$} $target -> names]} {
        set keys $names
      } elseif {[regexp {^\[get_ports } $target]} {
        continue
      } else {
        error "set_max_transition on an object not understood in $file: $line"
      }
      foreach key $keys {
        if {![dict exists $limits $key] || $value < [dict get $limits $key]} {
          dict set limits $key $value
        }
      }
    }
  }
  set ::constraint_slew_limits $limits
  return $limits
}

proc clock_pin_slew_limit {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_name [get_property $pin liberty_port]]
  set limit [liberty_slew_limit $cell $port]
  set limits [constraint_slew_limits]
  set keys [list ""]
  set clocks [get_property $pin clocks]
  if {$clocks ne ""} {
    lappend keys {*}[get_property $clocks name]
  }
  foreach key $keys {
    if {[dict exists $limits $key] && ($limit eq "" || [dict get $limits $key] < $limit)} {
      set limit [dict get $limits $key]
    }
  }
  return $limit
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# a trial trim that is not SLVT is refused when any pin that it drives breaks its limit
proc trim_refused {cell pins} {
  if {!$::trim_slew_check || [string match *_ASAP7_75t_SL $cell]} {
    return 0
  }
  foreach pin $pins {
    set limit [clock_pin_slew_limit $pin]
    if {$limit eq ""} {
      error "no slew limit at [get_full_name $pin]"
    }
    set slew [pin_slew $pin]
    if {$slew > $limit} {
      puts [format "trim %s refused: %.1f ps of slew at %s, limit %.1f ps" $cell $slew [get_full_name $pin] $limit]
      return 1
    }
  }
  return 0
}
