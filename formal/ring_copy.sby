[tasks]
copy_shift
copy_func clocks
copy_free clocks
copy_live
copy_func_live clocks

[options]
mode prove
clocks: multiclock on
~copy_func: timeout 300
copy_func: timeout 1500

[engines]
abc pdr

[script]
plugin -i slang
copy_shift: read_slang --top ring_copy --single-unit -G COPY=1 -G CLOCKS=1 -G PROTOCOL=1 -F files.f
copy_func: read_slang --top ring_copy --single-unit -G COPY=1 -G CLOCKS=2 -G PROTOCOL=1 -G WINDOW=1 -F files.f
copy_free: read_slang --top ring_copy --single-unit -G COPY=1 -G CLOCKS=0 -G PROTOCOL=0 -F files.f
copy_live: read_slang --top ring_copy --single-unit -G COPY=2 -G CLOCKS=1 -G PROTOCOL=1 -F files.f
copy_func_live: read_slang --top ring_copy --single-unit -G COPY=2 -G CLOCKS=2 -G PROTOCOL=1 -G WINDOW=1 -F files.f
hierarchy -top ring_copy
proc
opt_clean

# an undefined value takes one fixed value in both copies
setundef -zero
setundef -undriven -anyseq
opt -full

[file files.f]
reset_sync.sv
sync_bit.sv
ring_node.sv
ring_node_mutant.sv
ring_registers.sv
ring_copy.sv

[files]
rtl/reset_sync.sv
rtl/sync_bit.sv
rtl/ring_node.sv
$FORMAL_DIR/ring_node_mutant.sv
$FORMAL_DIR/ring_registers.sv
formal/ring_copy.sv
