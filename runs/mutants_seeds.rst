Mutant draws with seeds 2 and 3
===============================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic. Two more draws of
release 1.2's configuration, with ``--seed 2`` and ``--seed 3``, passed the bars but left 13 survivors,
all in release 1.1's logic (runs/eco1.rst). Six of them change an output that the block's bench never
drives into view, and a second bench of the same top now catches each. Six of the other seven change no
output under any input, which the proofs below show. The seventh, mutant 107, rested on a written
argument. Its proof in mode func now passes, and its proof in mode shift ends in a counterexample (Proofs
of the arguments). The RTL and the block's bench are unchanged.

Extra bench
-----------

tb/bia_extra_tb.sv (top bia_extra_tb) drives the same ports as the block's bench, predicts every
frame-store beat and the counters with the reference model of tb/bia_model.sv, and ends each run with
BENCH PASS or BENCH FAIL. signoff/bia_slice.toml declares it as an extra bench, so it counts for coverage
and mutants but not at a release. Its first four runs passed at a core period of 0.833 ns and of 1.0 ns
in Verilator, and took 1.2, 0.23, 0.35 and 0.01 s at 0.833 ns. The fifth, ring_reset_table, came with the
proof of mutant 107 in mode func (Ring reset during a held table write).

================ =========================================================================================
Run              Content
================ =========================================================================================
tables           Words 0, 255, 2^k and 255 - 2^k of both tables written with distinct data and read back,
                 so that every address bit is tried both ways. Then one pixel each of beamlets 1 and 3,
                 isolated by the ramp (field_last 0), at fx 2, fy 127, r 254 and at fx 7, fy 219, r 253,
                 where w10 is 0 and becomes 1 if bit 0 of fy is lost from the product fx r fy.
high_rows        Beamlets 1 and 3 at origin_y 65530, line_step 4, D 1, ten lines, with fs_ready low for
                 4 us. Lines 7 and up must wait at the issue gate, and line 8 would land on the storage of
                 line 0's rows. fs_row carries the low 16 bits of the row, which the bench unwraps.
late_retire      Line 0 on lane 0, then three runs of line 1 on lane 1 and one on lane 0, whose footprints
                 (dx +0.5, dy -1 row, D 2) reach the pair above the base while the scan has already ended.
                 Line 1 is sent at 32 delays in steps of 1.3 ns after line 0, because the next pair starts
                 in the cycle that ends a pair only when the other column buffer has already been sent.
shift_mode       scan_mode 1 with clk_scan at 10 ns on every domain. det_ready must rise exactly 135
                 clk_scan edges after rst_core_n: 2 of the reset synchronizer, 128 of the bank clear, 1 of
                 the FIFO's hold register, 1 of halt_req, 2 of the halt synchronizer on the write side and
                 1 of write_run. A frame for another slice must pass with its hop decremented, and a
                 register write, its read and one scan of two beats must work.
ring_reset_table Beamlets 0 and 1 on every line keep both lanes fetching grid points. In each of 24
                 rounds rst_ring_n falls 4.5 to 7.25 ns after the edge that takes the last byte of a table
                 write, so the core performs the write during the reset, and then two frames go back to
                 back. The write must land, the first frame must be accepted and the second refused, and
                 every table word and register written must read back exactly.
================ =========================================================================================

The shift_mode run is the only one that toggles clk_scan. design.json gives clk_scan no period because
no run of the block's bench toggles it, and the extra bench is not part of the design check.

Survivors
---------

========= ======= ================================================ ============================= ==========
Mutant    Unit    Why it survived                                  Answer                        Result
========= ======= ================================================ ============================= ==========
2/7       drain   idle_count >= 24 ignores bit 0, since 24 is even proof gate_wait                 proved
2/25      lane 1  bit 16 of the gate limit counts only for rows    run high_rows                 caught
                  from 65536, which no run reached
2/31      lane 1  fy[0] lost from the low part of fx r fy moves a  run tables                    caught
                  weight only near a multiple of 2^16
2/92      drain   a normalizer's valid after reset sets one fill   proof normalizer_valid        proved
                  flag that the first start clears
2/99      FIFO    the read side clears its pointer earlier, while  proof fifo_clear              proved
                  the write side is already halted
2/100     bank 6  the merge gate always open; the extra loads are  proof merge_gate              proved
                  read only with merge_valid
2/103     drain   the next pair starts early only if the column    run late_retire               caught
                  buffer ahead is free while runs still fly
3/13      table 0 address bit 4 stuck at 1 aliases words that no   run tables                    caught
                  run wrote with different data
3/16      clk_mux clk_scan stuck at 1 on the ring's clock only     run shift_mode                caught
                  matters in mode shift
3/18      reset   one stage of the core reset synchronizer lost    run shift_mode                caught
                  moves the release by one core cycle
3/90      drain   an idle buffer never holds a whole unsent beat 0 proof pick                      proved
3/94      bank 6  a clear report after reset sets one fill flag    proof report_reset            proved
                  that the first start clears
3/107     ring    the copy of the write data follows the held data proofs copy_shift and         func proved,
                  outside the start cycle, and no run changes the  copy_func, run                shift open
                                                                   ring_reset_table
                  held data while the core reads the copy
========= ======= ================================================ ============================= ==========

A mutant is given as draw/number. The run that caught each in the sign-off runs below is the one named.

Proofs
------

``make formal-seeds`` (formal/formal.mk) runs the proofs with SymbiYosys and abc pdr and fails unless
each proof and the cover pass and each live variant fails with a trace. The clock gates become flop
enables as in the fill-flag proof (doc/verification.rst, Fill-flag proof).

================= ================================================================== ==============
Task              Content                                                            Result, time
================= ================================================================== ==============
gate_wait         the drain with every input free; gate_wait equals the mutant's     PASS, 2 s
                  term with bit 0 of each idle count inverted
gate_wait_bit3    the same with bit 3 inverted, which does change the compare        FAIL, 2 s
pick              the drain, crossbar and bank 0 as in the fill-flag proof, other    PASS, 3 s
                  banks free; no idle buffer holds all of beat 0 unsent
pick_sent_cleared a copy of the drain that clears sent when a buffer empties         FAIL, 7 s
proof             the FIFO and its mutant with shared free inputs, both clocks and   PASS, 9 s
                  both resets free in every step; det_ready, fifo_valid,
                  det_reset_event and the read pointer of a valid beat agree
never_clear       the same against a copy that never clears the read pointer         FAIL, 2 s
reach             the mutant's read pointer leaves the design's (cover, smtbmc z3,   PASS, 97 s
                  depth 30)
================= ================================================================== ==============

The seven tasks took 2.1 minutes on one thread.

Mutant 90 sets buffer_busy to 1 in the first condition of the output pick, which pick_valid and pick_beat
share in sign-off's netlist. Both then differ from the design's only for an idle buffer whose beat 0 is
complete and not sent, which the pick task shows is never reached. The FIFO proof starts both copies
from zeros, as sign-off's own proof does. The unpacker reads fifo_beat only under a pop of a valid beat,
and the write sides take the same beats while det_ready agrees, so equal read pointers give equal beats.

Proofs of the arguments
-----------------------

``make formal-arguments`` (formal/formal.mk) tries a proof of each of the four survivors that rested on
the arguments below: the design and the mutant with shared free inputs, both from one power-up state and
a reset in the first cycle. It fails unless each proof passes and each live variant fails with a trace.
The run of the first table below was made on release 1.2's RTL and failed, on copy_shift and copy_func.
On the retimed RTL of release 2.0 (normalizers at four stages, clr_data at 66 bits) the same tasks gave
the same verdicts: merge_gate 12 s, normalizer_valid 63 s, report_reset 99 s, the live variants failing,
copy_shift failing and copy_func stopped at its bound. copy_func now compares through the read window as
well, and passes (Mode func).

The task normalizer_gate tries mutants 29 and 98 of sign-off's own draw on release 2.0, the clock gate
of the normalizer's last stage held open, in bank 6's normalizer. It failed induction in 3 s, because the
harness asserts every stage register of the two drains equal, which that mutant breaks in every idle
cycle by design; no proof of those two mutants was made.

===================== ================================================================ ==============
Task                  Content                                                          Result, time
===================== ================================================================ ==============
merge_gate            tile bank and mutant 100; clr_valid, sat_pulse and sweep_busy    PASS, 8 s
                      agree, clr_word and clr_data with clr_valid, and the register
                      file's ports whenever enabled (abc pdr)
merge_gate_live       a copy with the merge gate open that also forwards without       FAIL, 1 s
                      merge_valid; sat_pulse differs at step 3
normalizer_valid      two drains, bank 6's normalizer of the second with mutant 92,    PASS, 62 s
                      every input free; the outputs agree, dr_word with dr_req and
                      fs_data, fs_row and fs_column with fs_valid (smtbmc yices,
                      2-induction)
normalizer_valid_live the last stage's valid stays set after reset (smtbmc yices,      FAIL, 26 s
                      depth 4)
report_reset          the same drains with bank 6 as written and with mutant 94, the   PASS, 108 s
                      other banks' read-outs free; the drains' outputs and the banks'
                      sat_pulse and sweep_busy agree
report_reset_live     merge_report stays set through the clear sweep after reset       FAIL, 30 s
copy_shift            ring node and mutant 107 on one clock (mode shift), the ring     FAIL, 32 s
                      reset through its synchronizer; the ring outputs and acc_valid
                      agree, acc_we and acc_addr with acc_valid and acc_wdata where
                      cfg_regs reads it (abc pdr)
copy_func             the same on two clocks, a ring cycle holding 4 core edges at     TIMEOUT, 300 s
                      least (mode func)
copy_free             the same with both clocks, the resets and acc_done free          FAIL, 13 s
copy_live             a copy whose write data copy loads only in the cycle that ends   FAIL, 3 s
                      an access (mode shift)
===================== ================================================================ ==============

The ten tasks took 9.5 minutes on one thread. Each has a bound of 300 s, and a time-out counts as a
failure. Both copies of each unit are read from rtl/ at each run. formal.mk makes the mutant by a
parameter in a copy: the valid of the normalizer's last register stage, the stage with no bit of CUT
above it, is set in reset (SET_LAST), merge_report is set in reset or the merge clock gate is enabled in
every cycle (MUTATION), and the copy of the write data loads in every cycle but the start cycle of an
access (COPY). Each edit fails unless it changed the lines it must. The same rules list every register
and array of drain, tile_bank and ring_node as rtl/ holds them, and formal/register_pairs.awk writes
checkers of the two copies from the lists: one for the power-up state, assumed in the first cycle, and one
for the registers that the mutant leaves alone, asserted in every later cycle. The tasks read no line
number and no stage index, so they run on the retimed normalizer and bank as well. After that retiming
the harness's CLEAR_BITS must follow the wider clr_data.

Mode func
~~~~~~~~~

copy_func compares acc_we, acc_addr and acc_wdata in every cycle of the read window as well (WINDOW in
formal/ring_copy.sv): from acc_valid to the sixth core edge after the start, and to the second in an
access that starts within 15 core edges of a core reset. cfg_regs reads acc_wdata two cycles before
acc_done, that is from the first to the sixth edge (the second in the short window), so the window holds
every cycle of the narrower check, which stays asserted beside it. A pass of the wider check is a pass of
the narrower one. It is the comparison of the earlier form of the harness that proved mode func in 575 s
(build/bia_slice/formal/ring_func_long). With only the narrower check, pdr did not decide copy_func in
300 s, nor in 900 s with 7 core edges a ring cycle, and a run on release 2.0's RTL with a bound of
2,700 s proved it in 2,521 s. Mode func is thus proved with either check, and the target keeps the read
window for its time.

copy_func has a bound of 1,500 s, and the other tasks keep 300 s. On release 2.0's RTL and the same
loaded machine it proved in 356 s within the run of the table below, in 533 s within a second run of
the target (15.0 minutes in all) and in 509 s alone, and the earlier form proved in 702 s. A time-out prints FAIL, as a run with the bound set to 20 s showed
(``FAIL formal ring_copy copy_func: TIMEOUT, PASS required``). copy_func_live, the variant of copy_live
on the two clocks of mode func with the same check, must fail with a trace, so the check is seen to catch
a copy that does change the written data.

========================= ============================================================ ==============
Task                      Content                                                      Result, time
========================= ============================================================ ==============
merge_gate                tile bank and mutant 100                                     PASS, 20 s
merge_gate_live           merge gate open, forwarding without merge_valid              FAIL, 3 s
normalizer_valid          two drains, mutant 92 in bank 6 (smtbmc yices)               PASS, 147 s
normalizer_gate           mutants 29 and 98 in bank 6 (smtbmc yices)                   UNKNOWN, 78 s,
                                                                                       induction failed
normalizer_valid_live     the last stage's valid stays set after reset                 FAIL, 43 s
report_reset              two drains, mutant 94 in bank 6                              PASS, 148 s
report_reset_live         merge_report set through the clear sweep                     FAIL, 52 s
copy_shift                ring node and mutant 107 on one clock (mode shift)           FAIL, 49 s,
                                                                                       step 40
copy_func                 the same on two clocks (mode func), with the read window     PASS, 356 s
copy_free                 the same with the clocks, resets and acc_done free           FAIL, 17 s,
                                                                                       step 37
copy_live                 the copy loads only at the end of an access (mode shift)     FAIL, 6 s
copy_func_live            the same in mode func, with the read window                  FAIL, 63 s,
                                                                                       step 153
========================= ============================================================ ==============

The run took 16.7 minutes on one thread, on release 2.0's RTL.
normalizer_gate and copy_shift fail as before, so ``make formal-arguments`` still ends in a failure.
Both stand under Open.

The proofs assert more than the outputs, since the outputs alone are not inductive. For mutants 92 and 94
the harness counts the edges since the last reset and states where the copies may differ: a stage's valid
in bank 6's normalizer only where the mutant's extra valid passes, that stage's registers only while the
design's valid is clear, a fill flag of slot 10 or 14 only in an idle buffer and never before the extra
write, a slot's pixels only while the design's flag is clear, fs_data only without fs_valid, and for 94
merge_report in the cycle after the reset and clr_valid in the one after that. It states as well that
both buffers stay idle for five edges after a reset (a run in flight, three bound stages and an open
window come first), and
that once a valid of the design has passed a stage, or a word has filled a slot of bank 6, the stages it
passed and the bank's read-out agree again. The last holds with scan_en free, which opens the clock gates
of the normalizer and of the slots, and which argument A does not mention. z3 proved report_reset in
589 s with smtbmc's --stbv (build/bia_slice/formal/kind_stbv_rr) and did not finish in 600 s with
--unroll (kind_unroll_rr), so the drain proofs run on yices.

Both register files return one free word, which stands for two files of equal contents at power-up;
merge_gate and report_reset assert that every enabled port carries the same access in both copies, which
keeps them equal. An undefined value in the RTL takes 0 in both copies. The run queues' overflow checks are
left out, as in the fill-flag proof. The live variants of the drain fail at step 2 on the stated
differences. BMC of their outputs alone got no further than step 6 of the two drains within 300 s.

The ring proofs rest on assumptions, each named and justified in formal/ring_copy.sv:

=================== ========================================================================================
Assumption          Content
=================== ========================================================================================
same_power_up       both copies start from one power-up state
resets_first        rst_ring_n low and rst_core high until each side has seen two edges of its reset
ring_func           a ring cycle holds at least 4 core edges (20 at 1 ns); copy_shift has one clock instead
access_time         acc_done comes with the 3rd to the 8th core edge after the start, since a lane's grid
                    fetch holds the table for at most four consecutive cycles
table_after_reset   within 15 core edges of rst_core, with the 3rd or the 4th edge, since the banks' clear
                    holds the FIFO, and so the lanes, for 128 cycles
=================== ========================================================================================

cfg_regs takes acc_wdata two cycles before acc_done, in the cycle of exec for a register and in the
cycle of the table's write for a table word, and the harness compares it there. copy_free, without these
assumptions, failed at step 36 with the ring side running several edges between two core edges.
Earlier forms of the harness also failed on a core reset just after an access had been acknowledged: the
core performs the access again while the ring side already takes the next frame, and access_time and
table_after_reset come from those traces.

copy_shift fails with a trace that meets every assumption. A ring reset clears ring_req while the core's
synchronizer already holds it, so the core performs access A after the ring side has reset, and the ring
side takes frame B meanwhile. A is a table write that waits four cycles for a grid fetch, so its
acknowledge comes late, and B's last byte arrives while ack_seen still shows A's acknowledge. ring_req
then falls at once, the ring side takes frame C, and the core performs B from the short request. C's
bytes reach hold_wdata while B, a table write that also waits for a grid fetch, has not yet written the
table, so the mutant's copy takes C's data and the design's keeps B's. The trace (38 steps, 40 in the
run on release 2.0) does not come from a bench run of the slice, and whether a run of the slice in mode
shift reaches it is not checked. In mode func the ring side needs some five ring cycles after a reset,
about 100 core edges, before it accepts a frame, so the stale acknowledge is gone by then, and copy_func
proves that no such trace exists under the assumptions below.

Ring reset during a held table write
------------------------------------

The extra bench's run ring_reset_table checks the slice at its functional clocks through a ring reset
in the middle of a held table write. Beamlets 0 and 1 on every line keep both lanes setting up a
run, and fetching its grid, every 16 core cycles, so that a table access waits whenever it meets one of
the four fetch cycles. Each of 24 rounds, on lane 0 and lane 1 in turn, sends these frames and expects
these outcomes (interface specification, Register ring, Resets):

===================== ====================================================== =============================
Frame                 Content                                                Expected at ring_out
===================== ====================================================== =============================
staging               write of half 0 of word 0x40 + round                   0x01
A                     write of half 1 of that word; rst_ring_n falls 4.5 +   bytes 0 to 7 only, and the
                      0.25 (round mod 12) ns after the edge that takes byte  write lands, since the core
                      8 and stays low for 100 ns                             has seen it
B, then C one idle    round mod 3 = 0: halves 0 and 1 of word 0x60 + round;  B 0x01, C 0x02, since B's
cycle later           1: half 1 of word 0x60 + round, then a read of A's     access is still open
                      word; 2: a write of RAMP of beamlet 2 + round, then
                      its read
C again               C after eight idle cycles, and the fetch of a read     0x01, and the data written
===================== ====================================================== =============================

B follows ten ring cycles after the release. Once the traffic has drained, every word and register
written is read back, with the grid word 0x30 of both lanes, the beamlet, SCAN and ORIGIN_MIN registers,
and the counters against the model, whose checks of every frame-store beat run throughout. The ports
do not show whether a write waited, so a probe in a scratch copy of the bench (not committed) listed the
rounds in which rst_ring was high in a core cycle where the table request waited for a fetch: rounds 5
to 8, 15 and 17 to 20 at 1.0 ns (9 of 24) and rounds 2, 12 to 14, 18 and 19 at 0.833 ns (6 of 24). The
writes took 4 to 8 core cycles from acc_valid to acc_done.

==================================================== ===================== =====================
Run of ring_reset_table                              1.0 ns                0.833 ns
==================================================== ===================== =====================
RTL, local simulator                                 BENCH PASS, 14.0 s    BENCH PASS, 20.4 s
RTL, Verilator (own build)                           BENCH PASS, 6.0 s     BENCH PASS, 6.8 s
RTL, Verilator (sign-off's coverage check)           not run               BENCH PASS
mutant 107 (COPY 1 of formal.mk), local simulator    BENCH PASS            BENCH PASS
mutant 107, Verilator (own build)                    BENCH PASS            BENCH PASS
ring node accepting while ring_req is high           BENCH FAIL, 40 errors not run
copy loaded only at the end of an access (COPY 2)    BENCH FAIL, watchdog  not run
==================================================== ===================== =====================

The slice passed, so the run found no fault. The run does not kill mutant 107, as copy_func predicts:
after the reset the ring side accepts B only some five ring cycles after the release, long after the
core has finished A, so the held data never changes while the core reads its copy. The two broken copies
show that the run sees a wrong status and wrong written data. The first failed with ``round 0 C: status
1, expected 2`` and the second, which writes the data of the previous frame, ran into the watchdog. The
mutant and the broken copies were edits of a copy of rtl/ outside the repository.

Sign-off's coverage check (``--only coverage``, 199 s with two cores) built the extra bench in Verilator
and ran its five runs at 0.833 ns, each BENCH PASS. Lines reached 99.4% (973 of 979) and branches 98.6%
(413 of 419), as with the block's bench alone, so the new run reaches no new line. Its bench check
(``--only bench``, 156 s) runs the block's bench only and passed. Sign-off's mutants check and the gate
simulations were not run with the new run.

Arguments
---------

normalizer_valid, report_reset and merge_gate now prove mutants 92, 94 and 100, so arguments A and B stand
only as the reasons behind those proofs' invariants. A leaves out scan_en, which the proofs cover. C is
the only argument left for mutant 107, and copy_shift shows that it does not hold in mode shift: it misses
the stale acknowledge above, and it leaves out the core reset that performs an access twice, which the
harness rules out only through table_after_reset. In mode func, where the ring side takes 20 core edges
for each byte, copy_func now proves it under the assumptions of the ring proofs.

A (mutants 92 and 94). Mutant 92 makes stage_valid of stage 5 of bank 6's normalizer 1 in reset, and
mutant 94 makes merge_report of bank 6 1 in reset, which gives clr_valid one cycle after the release.
Either way one extra write reaches one slot of bank 6 (slot 10 or 14 of one buffer) at the first or the
third edge after the release of rst_core, which sets its fill flag and loads its stored pixels. After
that edge the design and the mutant differ only in that flag, that slot and, for 94, bank 6's clear
registers and the normalizer's stage registers. The flag is read only through beat_ready, which the
output pick reads only for a busy buffer, and both buffers are idle after reset. A buffer becomes busy
only at a start, which clears its fill flags in the same edge. A start needs window_live or an active
column, both cleared by reset. Even with the drain's inputs free, window_live rises at the fourth edge
after the release at the earliest (a tracking push, the run queue and three bound stages), so no start
comes before the fifth. The stale pixels are read only after the flag is set again, which loads them
anew, and the clear and stage registers are read only under their own valid, which reloads them. In the
block the bank clear of 128 cycles comes first anyway, since the FIFO is held during it.

B (mutant 100). With the merge gate always open, bank 6 loads its merge registers in cycles without an
operation as well. Every read of them is qualified by merge_valid, which the mutant does not change:
the forwarding compare (same_word), the write port (write_enable is merge_valid), the forward register
(loaded on merge_valid or reset), sat_pulse, and the report registers (merge_report implies
merge_valid). A reset loads clr_word and clr_data from them, but those are read only under clr_valid,
and the next report reloads them first. The next operation reloads the merge registers in both.

C (mutant 107). The copy of the write data loads in every cycle except the start cycle of an access
instead of only in it. hold_wdata is written only in bytes 4 to 7 of an accepted frame, at least one
ring cycle before ring_req rises, and req_seen follows two core edges later, so the value loaded one
cycle before the start equals the design's. A new frame can be accepted only when no access is open on
the ring side. In normal operation that needs core_ack to have fallen, so the core is idle and no
longer reads acc_wdata, which cfg_regs reads in the cycle after acc_valid and through tab_wdata until
the table takes the write. A ring reset during an access is the only way around this. The ring side
then accepts a frame only after rst_ring has fallen (two ring edges after rst_ring_n), the reset value
of ack_seen has been replaced by core_ack (two more) and wait_low has fallen (one more), and byte 4
comes three edges after the acceptance, so hold_wdata changes at least nine ring edges after the start
of the access. The core takes the table write at most seven core edges after the start, since a lane
fetches grid points in at most four consecutive cycles (set-up steps 2 to 5), and every other access
reads the copy at the second edge. A ring edge is never shorter than a core edge, also in mode shift,
where both run on clk_scan. This argument rests on that count, which copy_shift refutes for mode shift.

Sign-off runs
-------------

Every run used a copy of signoff/bia_slice.toml under build/h5/ whose design is a copy of design.json
with the core period_ns set to 1.0, made by a command and not committed. design.json gives 0.833 ns,
and the block's ring run fails at that period until the bench is updated, which makes a mutants run
fail with no mutant on. The extra bench itself passed all four runs at 0.833 ns on the clean RTL and
caught all six mutants at 0.833 ns on the mutated netlists of both draws.

::

    signoff run build/h5/bia_slice_1ns.toml --only mutants --seed 2 --out build/h5/seed2 -j 3
    signoff run build/h5/bia_slice_1ns.toml --only mutants --seed 3 --out build/h5/seed3 -j 3
    signoff run build/h5/bia_slice_1ns.toml --only mutants --out build/h5/seed1 -j 3
    signoff run build/h5/bia_slice_1ns.toml --only coverage --out build/h5/coverage -j 3

==================== ============== ============== ===================================
Draw                 All, before    All, after     Control, before and after
==================== ============== ============== ===================================
seed 2               27 of 30       29 of 30       16 of 20, 17 of 20
seed 3               27 of 30       30 of 30       17 of 20, 17 of 20
default              30 of 30       30 of 30       19 of 20, 19 of 20
==================== ============== ============== ===================================

Before is the run on release 1.2's patched copy (build/eco1_mut_seed2 and build/eco1_mut_seed3, and
for the default draw the figures of runs/eco1.rst), after is the run with the extra bench. The runs took
479, 435 and 323 s. The default draw's survivor is still mutant 100 of the drain (rtl/drain.sv line 390),
which ``make formal`` proves equivalent (doc/verification.rst, Fill-flag proof). The survivors left by the runs after are exactly the seven
of the proofs above (7, 92, 99 and 100 of seed 2; 90, 94 and 107 of seed 3), and sign-off still counts
them, since its own proof of each stopped undecided.

Coverage with the extra bench reached 99.4% of lines (969 of 975) and 98.3% of branches (412 of 419),
the same as the block's bench alone, so the new runs reach no line that the block's bench misses.

Open
----

- Sign-off still counts the six proved mutants and mutant 107 as survivors. The bars pass with them.
- Mutant 107 is shown equivalent in mode func only. copy_shift gives a counterexample in mode shift that
  needs two table writes, each held back by a lane's grid fetch, around a ring reset; no bench run tries
  it in mode shift, so whether the slice reaches it is open. ring_reset_table tries the same sequence in
  mode func, where it passes on the slice and on the mutant.
- copy_func's proof rests on the assumptions of the ring proofs (ring_func with 4 core edges a ring cycle,
  access_time, table_after_reset). Its bound of 1,500 s is 2.8 times its longest time (533 s) and twice
  that of the earlier form (702 s), all on a loaded machine.
- ``make formal-arguments`` fails as long as copy_shift and normalizer_gate do.
- The drain proofs use yices, since z3 needs about 10 minutes for report_reset.
- The FIFO proof starts from zeros, like sign-off's own proofs, and not from any state after a reset.
- The sign-off runs were made at a core period of 1.0 ns, not at design.json's 0.833 ns.
- The shift_mode run checks the reset latency in mode shift alone. In mode func the extra core cycle
  of mutant 18 is within the spread that the asynchronous clocks give, so no check there.
