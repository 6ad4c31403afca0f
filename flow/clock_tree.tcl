source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

set block [ord::get_db_block]
set db [ord::get_db]

# clock gates and clock multiplexers in SLVT
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_cell [expr {[string match ICG* $master] || [regexp {u_clkmux_[a-z]+\.u_ao$} [$inst getName]]}]
  if {!$clock_cell || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    continue
  }
  $inst swapMaster [$db findMaster ${stem}SL]
  incr swapped
}
puts "clock cells moved to SLVT: $swapped"

# a gate in front of a macro's clock pin drives its 25 fF alone, which ICGx1 does with over 300 ps of slew at SS
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster [$db findMaster $macro_clock_gate]
      incr macro_gates
      break
    }
  }
}
puts "macro clock gates sized up: $macro_gates"

# the tree sees both modes, so clk_scan reaches every domain through its clk_mux with the same insertion
clock_tree_synthesis -buf_list $clock_buffers -root_buf $tree_root_buffers -apply_ndr none {*}$clock_tree_options

# the read group of the skew schedule runs early, which the tree builder cannot do: each bank's read gate takes its
# clock from the input of its leaf buffer and drives rclk without the buffer that the tree put behind it
proc clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a schedule with the read group at the mean leaves the read gates where the tree put them
set read_early [expr {[dict get $skew_schedule bank_read offset SS] < 0}]
set read_gate_list {}
foreach inst [$block getInsts] {
  if {$read_early && [string match {*g_bank*.u_bank.u_ram.u_read_gate.u_icg} [$inst getName]]} {
    lappend read_gate_list $inst
  }
}
set read_gates 0
foreach inst $read_gate_list {
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    set buffer [$iterm getInst]
    if {$buffer eq $inst || ![clock_buffer $buffer]} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $gated
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }

  set clock_pin [$inst findITerm CLK]
  set leaf_output [$clock_pin getNet]
  set leaf [net_driver $leaf_output]
  if {$leaf eq "" || ![clock_buffer $leaf]} {
    error "read gate [$inst getName] has no leaf buffer ahead of it"
  }
  $clock_pin disconnect
  $clock_pin connect [[$leaf findITerm A] getNet]
  if {[llength [$leaf_output getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_output
  }
  incr read_gates
}
if {$read_early && $read_gates != 8} {
  error "read gates moved ahead of their leaf buffers: $read_gates of 8"
}
puts "read gates moved ahead of their leaf buffers: $read_gates"

# double spacing on the trunk, not on the nets that reach the registers
create_ndr -name clock_trunk -spacing $clock_ndr_spacing
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk nets with the spaced rule: $trunk_nets"
