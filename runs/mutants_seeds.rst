Mutant draws with seeds 2 and 3
===============================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic. Two more draws of
release 1.2's configuration, with ``--seed 2`` and ``--seed 3``, passed the bars but left 13 survivors,
all in release 1.1's logic (runs/eco1.rst). Six of them change an output that the block's bench never
drives into view, and a second bench of the same top now catches each. The other seven change no
output under any input, which a proof or a written argument shows below. The RTL and the block's bench
are unchanged.

Extra bench
-----------

tb/bia_extra_tb.sv (top bia_extra_tb) drives the same ports as the block's bench, predicts every
frame-store beat and the counters with the reference model of tb/bia_model.sv, and ends each run with
BENCH PASS or BENCH FAIL. signoff/bia_slice.toml declares it as an extra bench, so it counts for coverage
and mutants but not at a release. Its four runs passed at a core period of 0.833 ns and of 1.0 ns in
Verilator, and took 1.2, 0.23, 0.35 and 0.01 s at 0.833 ns.

=========== =========================================================================================
Run         Content
=========== =========================================================================================
tables      Words 0, 255, 2^k and 255 - 2^k of both tables written with distinct data and read back,
            so that every address bit is tried both ways. Then one pixel each of beamlets 1 and 3,
            isolated by the ramp (field_last 0), at fx 2, fy 127, r 254 and at fx 7, fy 219, r 253,
            where w10 is 0 and becomes 1 if bit 0 of fy is lost from the product fx r fy.
high_rows   Beamlets 1 and 3 at origin_y 65530, line_step 4, D 1, ten lines, with fs_ready low for
            4 us. Lines 7 and up must wait at the issue gate, and line 8 would land on the storage of
            line 0's rows. fs_row carries the low 16 bits of the row, which the bench unwraps.
late_retire Line 0 on lane 0, then three runs of line 1 on lane 1 and one on lane 0, whose footprints
            (dx +0.5, dy -1 row, D 2) reach the pair above the base while the scan has already ended.
            Line 1 is sent at 32 delays in steps of 1.3 ns after line 0, because the next pair starts
            in the cycle that ends a pair only when the other column buffer has already been sent.
shift_mode  scan_mode 1 with clk_scan at 10 ns on every domain. det_ready must rise exactly 135
            clk_scan edges after rst_core_n: 2 of the reset synchronizer, 128 of the bank clear, 1 of
            the FIFO's hold register, 1 of halt_req, 2 of the halt synchronizer on the write side and
            1 of write_run. A frame for another slice must pass with its hop decremented, and a
            register write, its read and one scan of two beats must work.
=========== =========================================================================================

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
2/92      drain   a normalizer's valid after reset sets one fill   argument A                    equivalent
                  flag that the first start clears
2/99      FIFO    the read side clears its pointer earlier, while  proof fifo_clear              proved
                  the write side is already halted
2/100     bank 6  the merge gate always open; the extra loads are  argument B                    equivalent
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
3/94      bank 6  a clear report after reset sets one fill flag    argument A                    equivalent
                  that the first start clears
3/107     ring    the copy of the write data follows the held data argument C                    equivalent
                  outside the start cycle, and the held data does
                  not change while the core uses the copy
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

Arguments
---------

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
where both run on clk_scan. This argument rests on that count and is not checked by a tool.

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
answered by a proof or an argument (7, 92, 99 and 100 of seed 2; 90, 94 and 107 of seed 3), and
sign-off still counts them, since its own proof of each stopped undecided.

Coverage with the extra bench reached 99.4% of lines (969 of 975) and 98.3% of branches (412 of 419),
the same as the block's bench alone, so the new runs reach no line that the block's bench misses.

Open
----

- Sign-off still counts the seven equivalent mutants as survivors. The bars pass with them.
- Mutants 92, 94, 100 and 107 rest on written arguments, not on a tool. For 107 the argument needs the
  wait of a table access to stay below five ring cycles, which the lane's set-up sequence gives.
- The FIFO proof starts from zeros, like sign-off's own proofs, and not from any state after a reset.
- The sign-off runs were made at a core period of 1.0 ns, not at design.json's 0.833 ns.
- The shift_mode run checks the reset latency in mode shift alone. In mode func the extra core cycle
  of mutant 18 is within the spread that the asynchronous clocks give, so no check there.
