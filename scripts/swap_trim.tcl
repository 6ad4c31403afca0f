source flow/settings.tcl

set pattern [env_or SWAP_PATTERN {trim_*}]
# an exact name, for names whose escapes a pattern would read
set exact [env_or SWAP_NAME ""]
set cell [env_or SWAP_CELL BUFx2_ASAP7_75t_R]
read_db [env_or SWAP_INPUT $build_dir/final/$design.odb]

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "no cell $cell"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {$exact eq "" ? [string match $pattern [$inst getName]] : [$inst getName] eq $exact} {
    puts "swapped [$inst getName] from [[$inst getMaster] getName] to $cell"
    $inst swapMaster $master
    write_db [env_or SWAP_OUTPUT $build_dir/selftest/swapped.odb]
    write_def [env_or SWAP_DEF $build_dir/selftest/swapped.def]
    exit 0
  }
}

# a layout without trims gets one, placed ahead of the given clock pin
set pin [env_or SWAP_INSERT_PIN ""]
if {$pin eq ""} {
  error "no instance matches $pattern"
}
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name trim_ -net_name trim_net]]
remove_fillers
detailed_placement
puts "inserted $buffer as $cell ahead of $pin"
write_db [env_or SWAP_OUTPUT $build_dir/selftest/swapped.odb]
write_def [env_or SWAP_DEF $build_dir/selftest/swapped.def]
