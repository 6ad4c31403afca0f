[tasks]
proof
never_clear
reach

[options]
~reach: mode prove
reach: mode cover
reach: depth 30
multiclock on
timeout 600

[engines]
~reach: abc pdr
reach: smtbmc z3

[script]
plugin -i slang
read_slang --top fifo_clear --single-unit -F files.f
hierarchy -top fifo_clear
proc
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

# both copies start from zeros, and both resets are free in every step
setundef -zero -init
opt -full

[file files.f]
ICGx1_ASAP7_75t_L.v
clk_gate.sv
sync_bit.sv
det_fifo.sv
det_fifo_mutant.sv
fifo_clear.sv

[files]
rtl/cell_models/ICGx1_ASAP7_75t_L.v
rtl/clk_gate.sv
rtl/sync_bit.sv
rtl/det_fifo.sv
~never_clear: det_fifo_mutant.sv $FORMAL_DIR/det_fifo_mutant.sv
never_clear: det_fifo_mutant.sv $FORMAL_DIR/det_fifo_never_clear.sv
formal/fifo_clear.sv
