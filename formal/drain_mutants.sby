[tasks]
gate_wait
gate_wait_bit3
pick
pick_sent_cleared

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
plugin -i slang
gate_wait: read_slang --top drain_gate_wait --single-unit -G BIT=0 -F files.f
gate_wait_bit3: read_slang --top drain_gate_wait --single-unit -G BIT=3 -F files.f
pick: read_slang --top drain_pick --single-unit -F files.f
pick_sent_cleared: read_slang --top drain_pick --single-unit -F files.f
gate_wait: hierarchy -top drain_gate_wait
gate_wait_bit3: hierarchy -top drain_gate_wait
pick: hierarchy -top drain_pick
pick_sent_cleared: hierarchy -top drain_pick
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

# free retire decisions and sweep length, as in the fill-flag proof
pick: cutpoint w:u_drain.retire_current w:u_drain.retire_next w:u_context.g_bank*.u_bank.sweep_word
pick_sent_cleared: cutpoint w:u_drain.retire_current w:u_drain.retire_next w:u_context.g_bank*.u_bank.sweep_word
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
drain_mutants.sv

[files]
rtl/cell_models/ICGx1_ASAP7_75t_L.v
rtl/clk_gate.sv
rtl/sram_2p_128x64.sv
rtl/bank_xbar.sv
rtl/tile_bank.sv
rtl/run_queue.sv
rtl/divide_step.sv
rtl/word_normalizer.sv
~pick_sent_cleared: rtl/drain.sv
pick_sent_cleared: drain.sv $FORMAL_DIR/drain_sent_cleared.sv
formal/drain_filled.sv
formal/drain_mutants.sv
