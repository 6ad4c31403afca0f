source flow/settings.tcl

set pattern [env_or SWAP_PATTERN {trim_*}]
set cell [env_or SWAP_CELL BUFx2_ASAP7_75t_R]
read_db [env_or SWAP_INPUT $build_dir/final/$design.odb]

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "no cell $cell"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $pattern [$inst getName]]} {
    puts "swapped [$inst getName] from [[$inst getMaster] getName] to $cell"
    $inst swapMaster $master
    write_db [env_or SWAP_OUTPUT $build_dir/selftest/swapped.odb]
    exit 0
  }
}
error "no instance matches $pattern"
