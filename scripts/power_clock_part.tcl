# internal power of every register as a sign-off run computed it, and again with its clock pin at rest, in the
# open timer on the run's netlist, parasitics and activity: the difference is what the register's clock costs
# POWER_RUN (the run's folder), POWER_CLOCK_OUT (table written)
source flow/settings.tcl
set run [env_or POWER_RUN build/signoff/$design]
set out_file [env_or POWER_CLOCK_OUT $report_dir/power_clock_part.tsv]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_libs TT] $macro_libs] {
  read_liberty $lib
}
read_verilog $run/layout/final.v
link_design $design
read_spef $run/parasitics/TT.spef
set ::clock_tree_built 1
read_sdc $sdc_file

# the run's activity file sets every pin that it names
namespace eval ::so {}
source $run/activity/activity.tcl

set registers [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ DHL* || ref_name =~ DLL*"]
set scene [sta::cmd_scene]
set as_run {}
foreach register $registers {
  lappend as_run [lindex [sta::instance_power $register $scene] 0]
}

set_power_activity -pins [get_pins -of_objects $registers -filter "lib_pin_name == CLK"] -activity 0 -duty 0.5

set table [open $out_file w]
puts $table "instance\tinternal_w\tclock_at_rest_w"
foreach register $registers internal $as_run {
  puts $table "[get_full_name $register]\t$internal\t[lindex [sta::instance_power $register $scene] 0]"
}
close $table
puts "registers [llength $registers] written to $out_file"
