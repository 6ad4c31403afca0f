source flow/settings.tcl

set view [env_or HANDOFF_SDC func_SS]
lassign [split $view _] mode corner
set project_sdc [dict get $mode_sdc $mode]
set handoff_dir [env_or HANDOFF_DIR $build_dir/handoff]
set final_dir $build_dir/final
file mkdir $handoff_dir

# routed layout at one corner, with parasitics ahead of the constraints, as sign-off reads it
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_def $final_dir/$design.def
read_spef $final_dir/$design.spef

# the project's constraints resolve their port references on the built tree
set ::clock_tree_built 1
read_sdc $project_sdc

# a design object as its kind, or nothing for a plain word
proc object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
    return $kind
  }
  return ""
}

# the objects of one kind as one query, with a whole bus of ports as name[*]
proc object_query {kind objects} {
  if {$kind eq "Clock"} {
    return "\[get_clocks {[lmap object $objects {get_name $object}]}\]"
  }
  set commands {Pin get_pins Port get_ports Instance get_cells Net get_nets}
  if {![dict exists $commands $kind]} {
    error "no SDC form for the object kind $kind"
  }
  set names [lmap object $objects {get_full_name $object}]
  if {$kind eq "Port"} {
    set buses [dict create]
    foreach name $names {
      if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
        dict lappend buses $bus $name
      }
    }
    dict for {bus bits} $buses {
      if {[llength $bits] == [llength [get_ports "$bus\[*\]"]]} {
        set first [lsearch -exact $names [lindex $bits 0]]
        set names [lreplace $names $first $first "$bus\[*\]"]
        set kept {}
        foreach name $names {
          if {$name ni $bits} {
            lappend kept $name
          }
        }
        set names $kept
      }
    }
  }
  return "\[[dict get $commands $kind] {[join $names]}\]"
}

# a value as SDC words, with each run of objects of one kind as one query
proc value_words {value} {
  set words {}
  set kind ""
  set objects {}
  foreach word $value {
    set next [object_kind $word]
    if {$kind ne "" && $next ne $kind} {
      lappend words [object_query $kind $objects]
      set objects {}
    }
    set kind $next
    if {$kind eq ""} {
      lappend words [list $word]
    } else {
      lappend objects $word
    }
  }
  if {$kind ne ""} {
    lappend words [object_query $kind $objects]
  }
  return $words
}

# every variable is written out as its value in this session, so that no hand-off command reads the
# environment or a procedure of the sign-off install
set substitutions [dict create]
set notes {}

proc resolve {name expression} {
  set value [uplevel #0 [list subst $expression]]
  dict set ::substitutions $name [value_words $value]
  set clock ""
  set reference ""
  if {[llength $value] % 2 == 0} {
    foreach {option argument} $value {
      if {$option eq "-clock"} {
        set clock $argument
      } elseif {$option eq "-reference_pin"} {
        set reference $argument
      }
    }
  }
  if {$reference ne ""} {
    lappend ::notes [format "# %s delays count from %s, which the clock reaches at %.1f ps (early) to %.1f ps (late)" \
      [expr {[object_kind $clock] eq "Clock" ? [get_name $clock] : $clock}] [get_full_name $reference] [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
  }
}

# {*}$name takes the value's words, and $name the value as one word
proc substitute {text} {
  set spans {}
  foreach {whole name} [regexp -all -inline -indices {(?:\{\*\})?\$(?:::)?(\w+)} $text] {
    set spans [linsert $spans 0 [list $whole $name]]
  }
  foreach span $spans {
    lassign $span whole name
    set key [string range $text {*}$name]
    if {![dict exists $::substitutions $key]} {
      error "no value for \$$key in: $text"
    }
    set words [dict get $::substitutions $key]
    if {[string match "\{\*\}*" [string range $text {*}$whole]] || [llength $words] == 1} {
      set value [join $words]
    } else {
      set value "\[concat [join $words]\]"
    }
    set text [string replace $text {*}$whole $value]
  }
  return $text
}

# the commands of a constraint text, in order, with comments and blank lines kept
proc commands {text} {
  set found {}
  set pending ""
  foreach line [split $text \n] {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend found [string trim $line]
      continue
    }
    append pending $line \n
    if {[info complete $pending]} {
      lappend found [string trim $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "unfinished command: $pending"
  }
  return $found
}

proc rewrite {text} {
  set output {}
  foreach command [commands $text] {
    regexp {^(\S*)} $command -> first
    if {$command eq "" || [string index $command 0] eq "#"} {
      lappend output $command
    } elseif {$first eq "source"} {
      continue
    } elseif {[regexp {^set\s+(\S+)\s+(.+)$} $command -> name expression]} {
      if {[string index $expression 0] eq "\{"} {
        set expression [string range $expression 1 end-1]
      }
      resolve [string trimleft $name :] $expression
      lappend output {*}$::notes
      set ::notes {}
    } elseif {$first eq "if"} {
      # a condition on the session, such as clock_tree_built, is settled here and only its branch is kept
      set words [lrange $command 1 end]
      while {[llength $words]} {
        if {[llength $words] == 2 && [lindex $words 0] eq "else"} {
          lappend output {*}[rewrite [lindex $words 1]]
          break
        }
        if {[lindex $words 0] eq "elseif"} {
          set words [lrange $words 1 end]
        }
        lassign $words condition body
        if {[uplevel #0 [list expr $condition]]} {
          lappend output {*}[rewrite $body]
          break
        }
        set words [lrange $words 2 end]
      }
    } else {
      lappend output [substitute $command]
    }
  }
  return $output
}

set channel [open $project_sdc]
set lines [rewrite [read $channel]]
close $channel

set output_file $handoff_dir/$view.sdc
set channel [open $output_file.new w]
puts $channel "# $design, mode $mode, corner $corner: hand-off constraints from $project_sdc on the routed layout"
puts $channel "# every port delay counts from the register named for its clock, as the sign-off session resolves it at $corner"
while {[llength $lines] && [lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set blank 1
foreach line $lines {
  if {$line eq "" && $blank} {
    continue
  }
  set blank [expr {$line eq ""}]
  puts $channel $line
}
close $channel
file rename -force $output_file.new $output_file
puts "wrote $output_file"
