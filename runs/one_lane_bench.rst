Bench of the one-lane derivative
================================

bia_slice_one_lane is checked by tb/bia_one_lane_tb.sv, a top of its own over the two-lane bench's
drivers, monitors, ring host and shared runs, which now stand in tb/bia_bench.svh and are sized by
LANES. Every frame-store beat, ring read and counter of its twelve runs is checked against the
scoreboard of tb/bia_model.sv at LANES = 1. The runs were made in the local simulator (``make
bench-one-lane``) and in Verilator 5.046 (``make bench-one-lane-verilator``) at clk_core 1.0 ns, on the
RTL of main at 248c811, whose configuration holds the registers of 16 beamlets at LANES = 1 (d7fa87c).
They were first made on the RTL of 3de6374, from before that change. All twelve were made again on the
same RTL at 641ca8c, after both models took the rule of review row E7 (section Dropped lines below).

Runs
----

Times are wall-clock seconds with four runs side by side, on the RTL of 248c811. The local
simulator's reset_min run takes the slice's random two-state start, which costs most of its 38 s.

================== ========= ======= ========= ======== ======================================================
Run                Simulated Local   Verilator Result   Content
                   (us)      (s)     (s)
================== ========= ======= ========= ======== ======================================================
workload           27.6      3.1     0.76      pass     the derivative's workload from line 1, two scans of 24
                                                        and 12 lines; pixels_per_cycle, DROP_BEAT 0
drop_beat          125.7     2.8     2.44      pass     beamlets 16 to 31 one beat each, STATUS.dropped from
                                                        the beat alone, cleared before each; the DROP_BEAT
                                                        search against a dropped beat
last_dropped       22.2      2.2     0.57      pass     det_last on beamlet 20, the next scan on its rows, two
                                                        scans of dropped beats alone, each with a normal scan
dropped_lines      25.6      2.9     0.60      pass     a first line and a last line of dropped beats alone,
                                                        then 22 scans that sweep a steered beat over the
                                                        lane's take of the queue's only beat
config_high        136.7     2.8     2.56      pass     beamlets 16 to 31 written and read, beamlet 4 after
                                                        beamlet 20, lane 1's table and staging register, a scan
det_reset          23.8      2.9     0.65      pass     rst_det_n in mid-line and at a line's end, a beat in
                                                        the first cycle after it
core_reset         42.5      2.7     1.23      pass     rst_core_n in mid-traffic, frames during it, a write
                                                        in the first ring cycle after it
ring_reset         42.1      3.2     1.14      pass     rst_ring_n in each phase of a frame and an access, an
                                                        access in the first ring cycle after it
reset_min          121.7     38.5    2.66      pass     minimum-length start from a random state, then every
                                                        reset at its minimum length, alone and together,
                                                        across FIFO transfers and ring handshakes
ring               121.6     3.1     2.63      pass     register access rules, tables, broken frames, the
                                                        STATUS.dropped sweeps
edges              67.9      2.7     1.73      pass     west and east edges, both accumulators saturated, rows
                                                        above 4095, rows above row 0
random (seed 1)    47.6      2.0     1.74      pass     random configurations and traffic over beamlets 0 to 31
================== ========= ======= ========= ======== ======================================================

The dropped_lines row is from the run with the sweep of section Take of the queue's only beat, on the RTL
of d7fa87c, which main still holds. Without the sweep it simulated 20.5 us, in 3.1 s locally and 0.67 s in
Verilator, on the RTL of 641ca8c with the models of row E7. Before that change the run failed after 55.6
us, in 2.4 s locally and 0.39 s in Verilator, where a failing run stops at its first error. The twelve
Verilator runs took 18.5 s together before the sweep and 17.2 s with it, within sign-off's 40 s. A run
without the sweep just before took 22.7 s on the same shared machine, so the difference is the machine's
load and not the sweep.

The workload prints, in both simulators::

   FIGURE pixels_per_cycle 0.977
   FIGURE cycles 9798
   FIGURE steady_start_ns 15958.5
   FIGURE steady_end_ns 20150.5

The figure is taken over beats 64 to 320 of the first scan, against the bar of 0.8 and the budget of
0.94 to 1.0. DROP_BEAT reads 0 at the end of the run.

The drop_beat run finds that a dropped beat meets a write to DROP_BEAT at offset 180 from the frame's
first edge, and STATUS.dropped reads 1 after every trial of the search::

   STATUS.dropped: a dropped beat at offset 180 meets the write to DROP_BEAT

The DROP_X sweep of the ring run meets at 158, as at two lanes, where the offset also counts the
dropped pixel's position.

reset_min starts from random values of every register and memory of bia_slice_one_lane, drawn from
seed 1 in the local simulator (``random_start`` of tools/tools.mk), and Verilator takes
``+verilator+rand+reset+2 +verilator+seed+7`` from the run's own plusargs. A module of one register
built as sign-off builds the bench (``--binary --timing``) starts that register at 0 without these
plusargs and at a value drawn from the seed with them (3f4ce5ba at seed 7, a04e0636 at 9). Its traffic draws beamlets 0
to 15 only, because a scan whose first line holds dropped beats alone met the first fault of
dropped_lines below, which that run shows on its own. With beamlets 0 to 27 the run from the minimum start failed on
that fault at 3.7 us (scan 15, whose first four beats, on line 9, were of beamlets 19 to 26). That
run was not made again with the models of row E7.

Wrong-rule variants
-------------------

``make bench-one-lane-faults`` applies each patch of tests/cases/dropped/ to a copy of rtl/ under
build/faults/one_lane/ and runs drop_beat or ring on it. Both runs pass on the clean copy, and every
variant fails:

=================== ========== =========================================================================
Variant             Run        First failing check
=================== ========== =========================================================================
ignores_beat        drop_beat  a dropped beat of beamlet 16: read of 0102 returned 00000000, expected
                               00000008
counter_clear_loses drop_beat  DROP_BEAT search at offset 180: STATUS 00000000, expected 8
ignores_x           ring       a drop for X alone: read of 0102 returned 00000000, expected 00000008
ignores_y           ring       a drop for Y alone: read of 0102 returned 00000000, expected 00000008
not_sticky          ring       a drop for X alone: read of 0102 returned 00000000, expected 00000008
any_write_clears    ring       a write of 0 to STATUS: read of 0102 returned 00000000, expected 00000008
bit0_clears         ring       a write of 1 to STATUS.saturated: read of 0102 returned 00000000,
                               expected 00000008
clear_wins          ring       STATUS sweep at offset 158: STATUS 00000000, expected 00000008
counter_clear_loses ring       DROP_X sweep at offset 158: STATUS 00000000, expected 8
no_reset            ring       rst_core_n in mid-traffic: read of 0102 returned 00000008, expected
                               00000000
wrong_bit           ring       a drop for X alone: read of 0102 returned 00000010, expected 00000008
=================== ========== =========================================================================

ignores_beat passes every run of the two-lane bench, and the one-lane bench catches it at the block's
ports. On the RTL of 3de6374 the ring run failed on its own (row D1 below), and drop_beat caught
ignores_beat and counter_clear_loses there too.

Failures
--------

On the RTL of 3de6374 config_high and ring failed on review row D1: a register of beamlet 16 to 31
kept what was written and read it back. All 48 errors of config_high were such reads, while beamlet
4 read back correctly after the writes to beamlet 20, the scan's pixels matched, and the table of lane
1 read 0 with lane 0's staging register untouched::

   ERROR: tb/bia_bench.svh:62: ring read of 0080 returned 000d0005, expected 00000000
   ERROR: tb/bia_bench.svh:62: ring read of 0088 returned 00110033, expected 00000000

d7fa87c sized the beamlet registers to the lanes, and both runs pass on it:

============ ============================== ==================
Run          3de6374                        248c811
============ ============================== ==================
config_high  fail, 48 reads of beamlets     pass
             16 to 31
ring         fail, reads of beamlets 16     pass
             and 17
============ ============================== ==================

dropped_lines failed on two rules of the first specification, section Window, retire and issue, with
which the reference model agreed (``compare_stream.py --lanes 1``: ``rtl sent pair 24 where the model expects
pair 16 of scan 0``, then ``pair 12 where the model expects pair 46 of scan 2``):

- B0 of a scan whose first line holds dropped beats alone. Beats of beamlets 16, 19, 22, 25, 28 and 31
  on line 5 open the scan, and its runs start on line 7 (line_step 4, D 4, origin_y_min 0). The
  specification gives B0 = max(0, 0 + 5 x 4 - 4) = 16, from the pop of the scan's first beat, and the
  RTL starts at pair 24, from the line of the first run. Rows 16 to 23 (32 beats of zeros) did not
  leave. The specification's sentence that a scan without a run never opens its window read the
  other way, so either text or RTL had to change.
- The pairs below a last line of dropped beats alone. Runs on lines 5 to 9 reach row 44, and beamlets 16
  to 31 on line 13 end the scan. With v_last = 13, R = 0 + 13 x 4 - 4 = 48, so the pair (46, 47)
  left as well (8 beats of zeros), and the RTL ended the scan at pair 44, as if v_last were the line
  of the last run.

Both come from one place. The unpacker tells the drain of a popped beat by trk_push, which it sets from
``steered`` (rtl/unpacker.sv line 138), so a dropped beat never reaches the drain's run queue or
``newest_line`` (rtl/drain.sv lines 170 to 174 and 257 to 258), from which the drain takes B0 and the
scan's last line.

After the second fault the scoreboard took the next scan's pairs as the missing pair's scan, so the
other 92 errors of the local run (pixels, the rows left waiting and the counters) followed from it.
last_dropped, whose scans end on dropped beats on a line with runs or hold no run at all, passed.

Dropped lines
-------------

Review row E7 (doc/design_review.rst) settled the fault in favour of the RTL. A beat dropped for its
beamlet number carries no pixels and moves neither the window's base nor its retire bound, so v_pop,
v_first and v_last are taken over the beats steered to a lane (specification, sections Window, retire
and issue and One-lane derivative). It is still counted in DROP_BEAT and STATUS.dropped, and det_last
on it still ends the scan.

Both models now follow that rule. In tb/bia_model.sv a scan is opened by its first beat of any kind,
but its B0 and first expected pair are set by its first steered beat, and a dropped beat no longer sets
v_last. Until then the scan expects pair -2, which no row can match. model/bia_model.py does the same,
and its scan of dropped beats alone gives an empty result. At LANES = 2 every beat is steered, so both
models give the same results there as before.

The unit case test_dropped_last_line_ends_at_top of model/test_bia_model.py had asserted the old rule
(last pair 27 from a dropped beat on line 3) and now asserts pair (16, 17). The new case
test_dropped_lines_move_neither_base_nor_bound holds both shapes of dropped_lines, a scan of dropped
beats alone between them and a normal scan after it. With the old model both cases fail::

   AssertionError: Tuples differ: (2, 27) != (2, 17)
   AssertionError: Tuples differ: (16, 37) != (24, 37)

With the new one all 28 cases pass. dropped_lines checks the same two scans as before, and the bench
now expects B0 = 24 for the first and pair 44 as the last of the second::

   run dropped_lines seed 1: 416 fs beats checked in 52 row pairs, 278 detector beats (0 discarded by
   rst_core_n), 49 ring accesses (0 refused, 0 lost, 0 bursts not forwarded), 20524 core cycles, time
   20523.5 ns
   BENCH PASS

A scratch copy of the scoreboard with the old rule (tb/bia_model.sv of 641ca8c, under build/, not
committed) still fails the run on the RTL, with the same 94 errors as before::

   ERROR: build/scratch_old_rule/tb/bia_model.sv:57: fs row pair 24 out of order: scan 0 expects pair 16 next
   ERROR: build/scratch_old_rule/tb/bia_model.sv:57: fs row pair 12 out of order: scan 2 expects pair 46 next
   BENCH FAIL (94 errors)

The streams of dropped_lines and last_dropped (``+dump``) agree with the Python model at LANES = 1::

   PASS dropped_lines seed 1: 416 fs beats in 52 row pairs of 4 scans, 5 reads, all equal
   PASS last_dropped seed 1: 512 fs beats in 64 row pairs of 6 scans, 5 reads, all equal

The Python model of 641ca8c gives 53 differences on the same dropped_lines stream, the first where the
RTL sent pair 24 and the model expected pair 16 of scan 0.

=============================== ================================== ==================================
Check                           Models of the first specification  Models of row E7
=============================== ================================== ==================================
dropped_lines, local simulator  fail, 94 errors, first at pair 24  pass, 52 row pairs
dropped_lines, Verilator        fail at pair 24                    pass
one-lane runs, local simulator  11 of 12                           12 of 12
one-lane runs, Verilator        11 of 12                           12 of 12
bench-one-lane-faults           all ten variants caught, clean     all ten variants caught, clean
                                copy passes                        copy passes
Python unit cases               27 of 27                           28 of 28
=============================== ================================== ==================================

The two-lane results did not change. ``make bench-periods`` passed 34 of 34 runs (the twelve runs of
the block bench and the five of the extra bench, at 0.833 and 1.0 ns), and ``make model-compare``
passed its four streams with all beats and reads equal.

Reference model
---------------

The streams of four runs (``+dump``) were fed to model/compare_stream.py with ``--lanes 1``, after the
model took the rule of review row D1 for beamlets 16 to 31 (a new case in model/test_bia_model.py, which
fails on the model of 3de6374)::

   PASS last_dropped seed 1: 512 fs beats in 64 row pairs of 6 scans, 5 reads, all equal
   PASS random seed 1: 816 fs beats in 102 row pairs of 4 scans, 18 reads, all equal
   PASS workload seed 1: 656 fs beats in 82 row pairs of 2 scans, 5 reads, all equal
   FAIL drop_beat seed 1: 920 fs beats in 115 row pairs of 24 scans, 111 reads, 2 differences

The two differences of drop_beat are reads of DROP_BEAT in its search. The search writes DROP_BEAT by
raw frames, which the stream does not record, as in the ring run of the two-lane bench, so the model
misses the clears. Every read and beat before the search was equal.

Changes to tb/ since release 2.0
--------------------------------

``git diff b20e509 -- tb/``, file by file:

======================= ============= ===================================================================
File                    Lines         Change and reason
======================= ============= ===================================================================
tb/bia_bench.svh        new, 1,921    The body of release 2.0's tb/bia_slice_tb.sv (ports, drivers,
                                      monitors, ring host, configuration helpers, the shared runs and the
                                      main block), so that both tops include one copy. Sized by LANES:
                                      BEAMLETS = 16 x LANES beamlets in the workload, its waits and
                                      apply_config, the workload's column of 4 x LANES rows with
                                      origin_y_min and first line 4 and 0 at two lanes and 0 and 1 at
                                      one (review row E4), the rows above 4095 from line 1016 / LANES,
                                      the first scan's top from 90 x LANES, reset_min's tables and
                                      traffic on lanes and beamlets that exist, and check_table, by
                                      which a table of a lane that does not exist reads 0. New:
                                      ``+start=minimum`` and drop_trial's whole_beat. The main block
                                      dispatches the shared runs and hands the rest to the top's
                                      run_test
tb/bia_slice_tb.sv      2,000 to 87   The two-lane top: LANES = 2, the include, ``bia_slice dut (.*)``,
                                      and equal_origins and word_distance, which need two lanes
tb/bia_one_lane_tb.sv   new, 202      The one-lane top: LANES = 1, ``bia_slice_one_lane dut (.*)`` and
                                      drop_beat, last_dropped, dropped_lines and config_high
tb/bia_model.sv         +36 -9        lanes (2 unless given), lane_of, DROP_BEAT counted and cleared by a
                                      write, beamlets from 16 x lanes and tables of lanes from lanes
                                      ignored and read 0, a beat without a lane dropped at the pop, and
                                      B0 and v_last taken from steered beats alone (row E7)
tb/bia_frame.sv         +2            drop_beat, the dropped beats of a candidate
tb/bia_extra_tb.sv      +210          the two-lane extra bench's run ring_reset_table (a ring reset while
                                      a table write waits for grid fetches, then two frames back to back),
                                      for mutant 107 of release 2.0 (runs/mutants_seeds.rst)
======================= ============= ===================================================================

bia_scan.sv, bia_random.sv, bia_grid.sv and cfg_regs_dropped_tb.sv are unchanged.
The twelve two-lane runs at 0.833 ns gave logs equal line for line to those of 3de6374 in the local
simulator, but for the file names of the messages. The two-lane bench builds in Verilator from
design.json's files, without rtl/bia_slice_one_lane.sv, and sign-off's design and bench checks of
signoff/bia_slice.toml pass on it (18 of 18 bench items, bench_pixels_per_cycle 1.777).

Bench entry
-----------

The derivative's design file takes this bench entry, and ``make bench-one-lane`` reads its runs from
there once the file stands::

   "bench": {
     "top": "bia_one_lane_tb",
     "files": ["tb/bia_frame.sv", "tb/bia_scan.sv", "tb/bia_random.sv", "tb/bia_grid.sv",
               "tb/bia_model.sv", "tb/bia_one_lane_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=drop_beat", "+test=last_dropped", "+test=dropped_lines",
                  "+test=config_high", "+test=det_reset", "+test=core_reset", "+test=ring_reset",
                  "+test=reset_min +start=minimum +verilator+rand+reset+2 +verilator+seed+7",
                  "+test=ring", "+test=edges", "+test=random +seed=1"]
   }

tb/bia_bench.svh is included from the project's root as ``tb/bia_bench.svh``, so the entry needs no
include folder, as the two-lane bench's does not.

Coverage and mutants
--------------------

design_one_lane.json and signoff/bia_slice_one_lane.toml were not on main, so sign-off's bench,
coverage and mutants checks ran on a scratch copy of both under build/scratch, which is not committed:
design.json with top bia_slice_one_lane, rtl/bia_slice_one_lane.sv added, clk_core at 1.0 ns and the
bench entry below, and a configuration that includes signoff/bia_slice_one_lane.limits.toml and the
two macro models. dropped_lines was left out of that run, because the mutants check needs every run to
pass without a mutant. All three checks passed::

   PASS  bench        17 of 17 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 221 s

========================= ================================= ========================================
Item                      Figure                            Bar
========================= ================================= ========================================
lines                     99.38%, 963 of 969                90%
branches                  98.55%, 407 of 413                90%
mutants, all modules      29 of 30 (one more proved         26 of 30
                          equivalent)
mutants, control logic    14 of 20                          14 of 20
========================= ================================= ========================================

The lines and branches not reached are the saturation of DROP_X and DROP_Y at 65,535 and the else of
DROP_BEAT's (rtl/cfg_regs.sv lines 334 to 353), one branch of the FIFO's read side (rtl/det_fifo.sv
line 196) and the two arms of the table's state after an answer (rtl/dist_table.sv lines 35 and 36).

The control draw meets its bar with no margin. None of its six survivors, nor the one of the whole
draw, got a new test, because none changes the content of an output that the specification binds:

========== =========================================== ==================================================
Mutant     Change                                      Why no run fails
========== =========================================== ==================================================
3 and 102  rtl/drain.sv line 391, a fill flag set       the change of release 2.0's fill-flag survivor
           instead of cleared at reset and at a         (section Fill-flag proof of doc/verification.rst);
           column's start                               a beat leaves only with its later words, which
                                                        come after the flag's own, not proved here
92         rtl/drain.sv line 158, a lane's idle count   the drain then takes a whole cycle for every
           never cleared                                retired pair; with the drain in two states the
                                                        workload ran at 0.941, which is the budget's worst
                                                        case of one whole cycle for 16 pixels
99         rtl/unpacker.sv line 94, push inverted in    the head takes the FIFO's output in the cycles
           the head's load of the beat queue            before a pop, which already shows the next beat.
                                                        It loses a beat only on pops in two consecutive
                                                        core cycles into an empty queue, which a FIFO
                                                        written every 4 ns never gives; runs with 75% and
                                                        85% detector gaps passed with it
105        rtl/tile_bank.sv line 74, bank 7's           the flag is wrong only in the first cycle after
           merge_report reset to 1                      rst_core_n, during the bank clear, when no column
                                                        is open
106        rtl/det_fifo.sv line 158, bit 3 of the       the synchronizer takes the cleared pointer two
           write pointer's synchronizer not cleared     cycles later, while both sides are still halted
           with the read side
109        rtl/drain.sv line 346, no whole drain        only the timing of frame-store beats changes; the
           cycles                                       workload ran at 1.000 with it, and the
                                                        specification sets no wait that the ports could
                                                        hold the drain to
========== =========================================== ==================================================

The runs of 92, 109 and 99 were made in the local simulator on copies of rtl/ with the change made by
hand. Mutant 92 fails the workload in four states, since the idle count is then unknown for ever, so its
figure comes from a run with the drain in two states starting at 0.

Before the models took the rule of row E7, the scratch copy with all twelve runs passed the design
check and failed the bench check on dropped_lines alone::

   FAIL  bench        17 of 18 items passed, 48 s
           fail run/test=dropped_lines: %Error: bia_model.sv:57: Assertion failed in $unit.bia_model.fail:
           fs row pair 24 out of order: scan 0 expects pair 16 next

Survivors of sign-off's draw
----------------------------

Sign-off's mutants check on the derivative (``signoff run signoff/bia_slice_one_lane.toml``, whose draw
is fixed) left the seven survivors below. None is killed by a run of the bench. Six cannot change the
values or order of frame-store beats, det_ready or a ring response, and mutant 99 can, in a case that
no run reached then. dropped_lines now kills it (section Take of the queue's only beat), and six remain.

========== =========================================== =====================================================
Mutant     Change                                      Answer
========== =========================================== =====================================================
3 and 102  rtl/drain.sv line 391, a fill flag set       A flag is read only through its beat's ready bit,
           instead of cleared at reset and at a         which needs all eight flags. At reset both buffers
           column's start                               are idle (runs/mutants_seeds.rst, argument A). After
                                                        a start the beat still waits for the bank's second
                                                        word, which comes after the first (section Fill-flag
                                                        proof of doc/verification.rst). Not proved for this
                                                        flag
92         rtl/drain.sv line 158, a lane's idle count   gate_wait then holds, so the drain takes a whole
           never cleared                                cycle for every retired pair. That changes the
                                                        timing of frame-store beats and det_ready alone,
                                                        which the specification leaves free. The workload
                                                        ran at 0.941 with it, above the bar of 0.8
99         rtl/unpacker.sv line 94, push inverted in    caught by dropped_lines since its sweep, see
           the head's load of the beat queue            below
105        rtl/tile_bank.sv line 74, bank 7's           the family of release 2.0's mutant 94 (bank 6),
           merge_report reset to 1                      proved by report_reset and merge_gate
                                                        (runs/mutants_seeds.rst). One extra clear report
                                                        reaches a slot of an idle buffer, whose flags the
                                                        next start clears
106        rtl/det_fifo.sv line 158, bit 3 of the       write_clear zeroes write_gray in the det edge that
           write pointer's synchronizer not cleared     raises write_done, and both cross in two-stage
           by read_clear                                synchronizers, so bit 3 is already 0 when read_clear
                                                        rises. fifo_valid also needs read_run, which rises
                                                        only after halt_req falls and write_done_seen falls
109        rtl/drain.sv line 346, no whole drain        The drain then takes only the bank slots that the
           cycles                                       lane leaves free. One lane uses 4 of the 8 slots, and
                                                        none while its gate is closed, so every retired pair
                                                        still drains, and only the timing changes. The
                                                        workload ran at 1.000 with it
========== =========================================== =====================================================

Mutant 99 loads the head of the beat queue when no beat is pushed and keeps it in the cycle of a push.
An empty head therefore follows the FIFO's output and already holds a beat when it is pushed, unless the
FIFO's output changed in that cycle. The first case looked for was a dropped beat popped in the cycle
before a steered beat is pushed into an empty queue, which would leave the dropped beat in the head. It
cannot occur at clk_core 1.0 ns and clk_det 4.0 ns. The read side sees at most one new beat every four
core cycles, so two pops in consecutive cycles need a backlog, and a backlog forms only behind a steered
beat that waits for room with the queue's tail full. One take frees the tail, the waiting beat fills it,
and the lane takes at most one beat in 14 cycles (its run setup), so the queue is never empty while a
steered beat waits in the FIFO.

A probe of the unpacker (a scratch copy of the bench, not committed) counted over the twelve runs:

============== ======================= ========================== =======================
Run            Pops in consecutive     Dropped pop, then a push   Take and push with an
               cycles                  into an empty queue        empty tail
============== ======================= ========================== =======================
last_dropped   48                      0                          0
dropped_lines  7                       0                          0
random seed 1  151                     0                          0
other nine     0                       0                          0
============== ======================= ========================== =======================

The mutant does change an output in the last column's case. When the lane takes the queue's only beat
in the same cycle that a new steered beat is pushed, the head keeps the beat just taken, so the lane
runs it twice and the new beat is lost. In Verilator the random run met it once in seeds 2 to 25, at
seed 24 in core cycle 20057, and failed with the mutant::

   %Error: bia_model.sv:57: Assertion failed in $unit.bia_model.fail: DROP_X 2259, expected 2310 (76 more
   footprint pixels of weight 0 fell outside)

The local simulator draws another stream from seed 24 (45,659 core cycles against 48,700), and the run
passes there with the mutant, so the seed was not taken into the bench. A scratch extension of
dropped_lines sent lines in which every steered beat is followed by three dropped ones, so that steered
beats arrive at the lane's own rate of one in 16 cycles. It never met the case with fs_ready at 30% to
100% and detector gaps of 0% to 50%. The lane then takes each beat one cycle before the next arrives, and
only a stall of exactly one cycle in a run with the tail empty moves the take onto the arrival. A test
needs a way to place such a stall, and none was found then.

The scratch runs were made on a copy of rtl/ under build/m99 with line 94 changed by hand, in
Verilator 5.046 for the probe and the seeds and in both simulators for seed 24. No file of the bench was
changed, so its twelve runs are as recorded above.

Mutant 99 is now caught by the unit bench of the unpacker at LANES = 1 (tb/unpacker_queue_tb.sv), which
places the take of the queue's only beat in the cycle of a push directly and checks every beat taken
against the order of the pops. ``make unit-unpacker`` passes on rtl/ (16,068 cycles, 979 dropped beats, 0
errors), and ``make unit-unpacker-mutant`` sees it fail on a copy with line 94 changed, first on ``take of
the only beat meets a push (stall 0): lane took beamlet 8, beat 1, expected beamlet 10, beat 2``. Sign-off's
mutants check runs the block's bench alone, so its draw counted the mutant as a survivor until the sweep
below.

Take of the queue's only beat
-----------------------------

dropped_lines now places the cycle of mutant 99 from the block's ports. After its four scans it sends 22
scans of one line (line 3 of the workload's configuration) into an idle lane. Each holds a beat of
beamlet 0 (A), one of beamlet 5 (B), dropped beats of beamlets 16 and up, and a beat of beamlet 10 (C)
with det_last. B is the queue's only beat when the lane takes it on A's last pixel. C crosses the detector
port a set number of core cycles after A, from 13 to 34 in the 22 scans, so that its push moves over A's
16 pixel cycles and the three cycles of the FIFO's crossing on either side. A scratch probe of the
unpacker (a copy of the bench that reads the queue's take, push and tail, not committed, since sign-off
allows no bench to reach inside the design) gave the same cycles in every scan, counted from A's push:

============================================ ===================================
Event                                        Core cycle after A's push
============================================ ===================================
B pushed into the tail                       4
A taken, as its setup ends                   15
A's pixels                                   16 to 31
B taken on A's last pixel, the only beat     31
C pushed, offsets 13 to 16                   16, on the first cycle with room
C pushed, offsets 17 to 34                   the offset
============================================ ===================================

The scan at offset 31 (scan 22 of the run) pushes C in the cycle of B's take, and the probe counted that
cycle once over the whole run in both simulators, at core cycle 21912.

Without help the arrival misses the take. clk_det runs at 4.004 ns, so two detector beats n cycles apart
cross 4n or 4n + 1 core cycles apart while n stays under 250, and C could follow A by 28, 29, 32 or 33
cycles but never by 31. Only a stall of the lane moves the take, as in seed 24 of random above. The bench therefore lengthens one low phase of clk_det before A, which puts A's edge in the
middle of a core cycle, and one after B, by up to 3.99 ns, which puts C's edge a whole number of core
cycles after A's. Dropped beats fill the detector cycles between B and C, so det_valid stays high. Every
scan checks that C crossed at its planned edge, and the model checks every frame-store beat and, at the
run's end, the counters, as in the rest of the run. No check was relaxed. With the lengthened phases,
sign-off's bench check finds clk_det applied at 4.004 and 4.006 ns, within its 1% of 4.0 ns, and passes.

The run passes on rtl/ in both simulators, with the same lines::

   take meets push: beamlet 10 at 13 to 34 core cycles after beamlet 0, 132 row pairs
   run dropped_lines seed 1: 1472 fs beats checked in 184 row pairs, 416 detector beats (0 discarded by
   rst_core_n), 49 ring accesses (0 refused, 0 lost, 0 bursts not forwarded), 25587 core cycles, time
   25586.6 ns
   BENCH PASS

``make bench-one-lane-mutant99`` copies rtl/ under build/, changes line 94 of the unpacker as ``make
unit-unpacker-mutant`` does, and runs dropped_lines in the local simulator. It fails unless the run fails
with a frame-store mismatch as its first error. It passes::

   ERROR: tb/bia_model.sv:57: fs mismatch at row 13 column 1 (scan 22): got 846b9fa55c7a6538071d3149d9c4642b expected 846b9fa55c7a6538071d3149d9c46448
   ERROR: tb/bia_model.sv:57: fs mismatch at row 14 column 2 (scan 22): got 0000000000000000000000000000009b expected a18a309dd8c8e6ccc8d3cf960d55ad2c
   BENCH FAIL (5 errors)
   caught   mutant 99 in dropped_lines: fs mismatch at row 13 column 1 (scan 22): got 846b9fa55c7a6538071d3149d9c4642b expected 846b9fa55c7a6538071d3149d9c46448
   bench-one-lane-mutant99: PASS

Row 13 of column 1 holds B's pixels, which the lane ran twice, and rows 14 and 15 of column 2 should hold
C's, which was lost. Verilator stops at the first error, which sign-off's run of mutant 99 gives as::

   %Error: bia_model.sv:57: Assertion failed in $unit.bia_model.fail: fs mismatch at row 13 column 1 (scan 22): got 5e7a6435071f303b886a99dcd9c46411 expected 5e7a6435071f303b886a99dcd9c4641c

Both new checks were seen to fail on a bad input. With a scratch copy of the bench whose clk_det ignores
the lengthened phase, all 22 scans fail the placement check, the first with ``bench: take meets push at
offset 13: beamlet 10 taken at 17756044 ps, planned at 17758000 ps``. With a scratch copy of
tb/bia_one_lane_tb.sv without the sweep, ``make bench-one-lane-mutant99`` ends with
``bench-one-lane-mutant99: FAIL, the dropped_lines run passes with mutant 99``.

Sign-off's bench and mutants checks were run on the derivative with their own output folder::

   signoff run signoff/bia_slice_one_lane.toml --only lock,design,bench,mutants --out build/so_mut -j 4

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        18 of 18 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 388 s
   SIGNOFF PARTIAL bia_slice_one_lane (not signed off): 4 passed; not run: coverage, gatesim, ...

Its mutants.csv gives ``99,control,caught,test=dropped_lines``. The bench check's twelve runs took 17.5 s
of simulation, and the whole run took 6 min 30 s with four jobs.

====================== ================================= =================================
Item                   Before the sweep                  With the sweep
====================== ================================= =================================
Mutant 99              survivor                          caught by dropped_lines
Survivors              3, 92, 99, 102, 105, 106, 109     3, 92, 102, 105, 106, 109
Mutants, all modules   29 of 30 (96.7%), one more proved 29 of 30 (96.7%), one more proved
                       equivalent                        equivalent
Mutants, control logic 14 of 20 (70.0%), bar 14          15 of 20 (75.0%), bar 14
dropped_lines          20.5 us, 52 row pairs             25.6 us, 184 row pairs
Twelve Verilator runs  18.5 s, and 22.7 s under load     17.2 s
====================== ================================= =================================

Every other result stands. ``make bench-one-lane`` and ``make bench-one-lane-verilator`` pass 12 of 12
runs, and in the local simulator the other eleven runs give logs equal line for line to those of the
bench before the change, but for the commands. ``make bench-one-lane-faults`` catches
all ten variants and passes the clean copy, ``make unit-unpacker`` and ``make unit-unpacker-mutant`` pass,
and ``make bench-periods`` passes 34 of 34 two-lane runs. The twelve two-lane block runs at 1.0 ns gave
logs equal line for line to those of the bench before the change, but for the commands.

Not run
-------

- Sign-off's checks on the derivative's own design file and configuration, which were not on main,
  and the faults check of its [[fault]] entries.
- Gate-level runs of the derivative, which need its netlists.
- Seeds of random other than 1 in the local simulator, and the two-state start at seeds other than 1.
- Sign-off's coverage, gatesim and faults checks with the sweep. The wrong-rule variants ran as ``make
  bench-one-lane-faults`` instead.
- The sweep at core periods other than 1.0 ns, with C's detector edge at another phase of the core cycle
  than A's, and against a take by an idle lane as its setup ends.
- The two-lane backpressure run, which holds fs_ready low for several line times, is left out of the
  twelve. The one-lane runs hold fs_ready low only at random (random, last_dropped and the reset runs).
- A read of every address from 0x8200 to 0x83FF: the runs read the words that the scans use, 0x8200
  and 0x83FF.
- Sign-off's bench, coverage and mutants checks on the scratch copy with dropped_lines included, since
  the models took the rule of row E7.
- reset_min with traffic over beamlets 0 to 27, which failed on the first fault of dropped_lines before
  that change.
