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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none {*}$clock_tree_options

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
