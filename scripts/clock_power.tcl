source flow/settings.tcl

set stage [env_or POWER_STAGE eco]
set corner TT
set tag ${stage}_clock_power_tt

# mode func at one corner, with the activity that the timer assumes where none is read
set ::clock_tree_built 1
load_scenes $stage func [list $corner]
source $platform/setRC.tcl
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set scene func_[string tolower $corner]

set report [open $report_dir/$tag.txt w]
puts $report "# $stage, mode func, corner $corner, default activity, parasitics [expr {[file exists $spef] ? "from $spef" : "estimated from placement"}]"
sta::redirect_string_begin
report_power -scene $scene -digits 4
set text [sta::redirect_string_end]
puts $report $text

# clock cells by part of the tree, in mW
proc tree_part {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match ICG* $master]} {
    return gates
  }
  if {![string match clkbuf* $name]} {
    return ""
  }
  set gated 0
  set input [[$inst findITerm A] getNet]
  while {$input ne "NULL"} {
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
      }
      break
    }
    set input [[$driver findITerm A] getNet]
  }
  set level [expr {[string match clkbuf_leaf* $name] ? "leaf" : "trunk"}]
  return "$level buffers [expr {$gated ? "behind a gate" : "free"}]"
}
set parts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set part [tree_part $inst]
  if {$part eq ""} {
    continue
  }
  dict lappend parts $part [$inst getName]
}
dict for {part names} $parts {
  sta::redirect_string_begin
  report_power -scene $scene -instances [get_cells $names] -digits 6
  set text [sta::redirect_string_end]
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\S+} $line -> internal switching leakage all]} {
      set total [expr {$total + $all}]
    }
  }
  puts $report [format "%-28s %4d cells %.3f mW" $part [llength $names] [expr {$total * 1e3}]]
}
close $report
set channel [open $report_dir/$tag.txt]
puts -nonewline [read $channel]
close $channel
