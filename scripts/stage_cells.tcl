source flow/settings.tcl
source flow/stage_report.tcl

set stage [env_or CELLS_STAGE spares]
set out_dir [env_or CELLS_OUT $report_dir]
file mkdir $out_dir

load_stage $stage
write_verilog $out_dir/${stage}_cells.v

# no hold repair has run at these stages, so the hold-buffer list is empty
set report [open $out_dir/${stage}_cells.txt w]
report_cell_shares $report {}
close $report
