[tasks]
proof
second_word
swapped
reach

[options]
~reach: mode prove
reach: mode cover
reach: depth 30
timeout 600

[engines]
~reach: abc pdr
reach: smtbmc z3

[script]
plugin -i slang
~second_word: read_slang --top drain_filled --single-unit -G INDEX=9 -F files.f
second_word: read_slang --top drain_filled --single-unit -G INDEX=13 -F files.f
hierarchy -top drain_filled
proc
opt_clean
opt_expr
opt_clean

# latch-based clock gates become enables of the flops they clock
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

# the run queues' overflow checks are the bench's, not this proof's
chformal -remove a:src=*run_queue.sv*
select -assert-count 1 t:$check r:FLAVOR=assert %i

# free retire decisions and sweep length
select -assert-count 2 w:u_drain.retire_current w:u_drain.retire_next
select -assert-any w:u_context.g_bank*.u_bank.sweep_word
cutpoint w:u_drain.retire_current w:u_drain.retire_next w:u_context.g_bank*.u_bank.sweep_word
setundef -undriven -anyseq
memory -nomap
memory_map
opt -full

[file files.f]
ICGx1_ASAP7_75t_L.v
clk_gate.sv
sram_2p_128x64.sv
bank_xbar.sv
tile_bank.sv
run_queue.sv
divide_step.sv
word_normalizer.sv
drain.sv
drain_filled.sv

[files]
rtl/cell_models/ICGx1_ASAP7_75t_L.v
rtl/clk_gate.sv
rtl/sram_2p_128x64.sv
rtl/bank_xbar.sv
rtl/tile_bank.sv
rtl/run_queue.sv
rtl/divide_step.sv
rtl/word_normalizer.sv
~swapped: rtl/drain.sv
swapped: drain.sv $FORMAL_DIR/drain_swapped.sv
formal/drain_filled.sv
