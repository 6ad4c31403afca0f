[tasks]
merge_gate bank pdr
merge_gate_live bank pdr
normalizer_valid drain induction
normalizer_gate drain induction
normalizer_valid_live drain bmc
report_reset drain induction
report_reset_live drain bmc

[options]
~bmc: mode prove
bmc: mode bmc
induction: depth 2
bmc: depth 4
timeout 300

# the drain proofs are 2-inductive with their strengthening, and yices took a fifth of z3's time on report_reset
[engines]
pdr: abc pdr
induction: smtbmc yices
bmc: smtbmc yices

[script]
plugin -i slang
merge_gate: read_slang --top bank_gate --single-unit -G MUTATION=2 -F files.f
merge_gate_live: read_slang --top bank_gate --single-unit -G MUTATION=4 -G CHECK_STATE=0 -F files.f
normalizer_valid: read_slang --top drain_reset --single-unit -G SET_LAST=1 -G MUTATION=0 -F files.f
normalizer_gate: read_slang --top drain_reset --single-unit -G SET_LAST=3 -G MUTATION=0 -F files.f
normalizer_valid_live: read_slang --top drain_reset --single-unit -G SET_LAST=2 -G MUTATION=0 -F files.f
report_reset: read_slang --top drain_reset --single-unit -G SET_LAST=0 -G MUTATION=1 -F files.f
report_reset_live: read_slang --top drain_reset --single-unit -G SET_LAST=0 -G MUTATION=3 -F files.f
bank: hierarchy -top bank_gate
drain: hierarchy -top drain_reset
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
memory -nomap
memory_map

# an undefined value takes one fixed value in both copies, so that the two never differ by it
setundef -zero
setundef -undriven -anyseq
opt -full

[file files.f]
ICGx1_ASAP7_75t_L.v
clk_gate.sv
sram_2p_128x64.sv
tile_bank.sv
tile_bank_mutant.sv
run_queue.sv
divide_step.sv
word_normalizer.sv
word_normalizer_mutant.sv
drain.sv
drain_mutant.sv
drain_registers.sv
bank_registers.sv
bank_mutants.sv

[files]
rtl/cell_models/ICGx1_ASAP7_75t_L.v
rtl/clk_gate.sv
rtl/sram_2p_128x64.sv
rtl/tile_bank.sv
rtl/run_queue.sv
rtl/divide_step.sv
rtl/word_normalizer.sv
rtl/drain.sv
$FORMAL_DIR/tile_bank_mutant.sv
$FORMAL_DIR/word_normalizer_mutant.sv
$FORMAL_DIR/drain_mutant.sv
$FORMAL_DIR/drain_registers.sv
$FORMAL_DIR/bank_registers.sv
formal/bank_mutants.sv
