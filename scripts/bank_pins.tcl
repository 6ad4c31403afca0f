# the tile banks' macros and the merge loop's pins, on a loaded design
set bank_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(?:[A-Za-z0-9_]+\.)?g_bank\[[0-9]+\]\.u_bank\.u_ram\.u_macro$} [string map {\\ {}} [$inst getName]]]} {
    lappend bank_macros [$inst getName]
  }
}
if {[llength $bank_macros] != 8} {
  fail "[llength $bank_macros] tile-bank macros found, 8 expected"
}

proc macro_pins {pattern} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $::bank_macros]] {
    if {[regexp $pattern [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    fail "no bank macro pin matches $pattern"
  }
  return $pins
}

# merge loop: read data and the forward register into the write port and the forward register
set read_data [macro_pins {^rdata_out}]
set write_port [macro_pins {^(wen_in|waddr_in|wdata_in|wmask_in)}]
set read_port [macro_pins {^(ren_in|raddr_in)}]
set forward_registers [get_cells -hierarchical -filter "ref_name =~ SDF*" *g_bank*forward_data*]
set forward_outputs [get_pins -of_objects $forward_registers -filter "direction == output"]
set forward_inputs [get_pins -of_objects $forward_registers -filter "lib_pin_name == D"]
set loop_ends [concat $write_port $forward_inputs]
if {[llength $write_port] != 8 * 136 || [llength $forward_inputs] != 8 * 32} {
  fail "[llength $write_port] write-port pins and [llength $forward_inputs] forward inputs, [expr {8 * 136}] and [expr {8 * 32}] expected"
}
