Block bench at both core periods
================================

The faster grade runs clk_core at 1.2 GHz, and design.json gives it a period of 0.833 ns. Sign-off adds
``+period_ns=0.833`` to every bench run, and the bench rounds it to a half period of 416 ps, so the core
runs at 832 ps. The other clocks keep their periods (clk_det 4.004 ns, clk_ring 20.012 ns). Each figure of
the bench that was a count of core cycles written in nanoseconds is now that count times core_period,
so the runs at 1.0 ns go on as before.

Cause
-----

The ring run failed at 0.833 ns in the STATUS.dropped sweeps, and only there::

   ERROR: tb/bia_slice_tb.sv:88: bench: DROP_X sweep: no frame edge found for offset 155
   ERROR: tb/bia_slice_tb.sv:88: DROP_X sweep at offset 155: STATUS 00000000, expected 8
   ERROR: tb/bia_slice_tb.sv:88: bench: the DROP_X sweep did not reach the write's cycle
   BENCH FAIL (36 errors)

A trial took its beat at least 148 ns after the frame's first ring edge and placed it 155 to 161 core
cycles after that edge. At 832 ps, 148 ns is 178 cycles, so every pixel position came out negative. A
gap in cycles alone would not have been enough. The write reaches the core from the ring edge that takes
the frame's ninth byte, 9 ring cycles (180.108 ns) after the first one, while the drop follows the
detector edge by a fixed number of core cycles. Counted from the frame's first edge, the meeting offset
is therefore 22 cycles less than that ring time in core cycles. That is 180 less 22, or 158, at 1.0 ns,
and 216 less 22, or 194, at 0.833 ns, which lies outside 155 to 161. At 0.833 ns the ring time is also
216.48 cycles, so the count of core edges between the two ring edges depends on the frame edge's phase
(216 or 217). At 1.0 ns the phase window of the frame edge (0.15 to 0.6 of a core cycle) kept it
constant, but it does not do so at 0.833 ns.

The backpressure run passed at 0.833 ns with no margin. Its check wants 250 stalled detector
edges in a window of 1,200 core cycles, and that window holds 300 detector edges at 1.0 ns but only 250
at 0.833 ns (``probe stall edges 250`` in a copy of the bench that printed the count).

Changes
-------

The bench changes are all in tb/bia_slice_tb.sv. Line numbers are those of the changed file.

===================================== ============================== ===========================================
Place                                 Before                         After
===================================== ============================== ===========================================
STATUS.dropped constants, 1369 to     DROP_GAP_NS = 148, DROP_FIRST  FRAME_RING_EDGES = 9, the sweep 25 to 19
1381                                  = 155, DROP_LAST = 161         cycles before the request edge, the beat
                                                                     taken DROP_LEAD = 7 cycles ahead of the
                                                                     first offset
plan_drop_sweep, 1438 to 1450, called request edge not modelled      request_ps = 9 ring periods,
at the start of test_dropped                                         request_cycles = its rounded count of core
                                                                     cycles, drop_first and drop_last from it,
                                                                     drop_gap_ps = (drop_first - 7) core periods.
                                                                     Prints the plan (``drop sweep: offsets``)
drop_trial, frame edge, 1481 to 1484  frame edge at 0.15 to 0.6 of   frame edge and request edge each at 0.15
                                      a core cycle, beat at least    to 0.85, and exactly request_cycles core
                                      148 ns later                   edges between them. Beat at least
                                                                     drop_gap_ps later
test_dropped, sweep loops and checks  DROP_FIRST, DROP_LAST          drop_first, drop_last. No check changed
test_backpressure, 1021 to 1022       det_stall_edges < 250          det_stall_edges < 250 x core_period (250
                                                                     at 1.0 ns, 208 at 0.833 ns)
wait_drained, quiet frame store, 740  3000 ns without a frame-store  3000 core cycles
                                      beat
test_reset_min, rst_det_n and         reset 0.011 + 0.75 x phase ns  0.011 + 0.75 x phase core cycles, so
rst_core_n across a FIFO transfer,    after the transfer             that four phases walk through one core
1746 and 1765                                                        cycle, as at 1.0 ns
===================================== ============================== ===========================================

The comments above the sweep and drop_trial now name the request edge. The frame edge's window was
widened from 0.6 to 0.85 because the new condition on the request edge keeps both edges clear of the core
edges. Every run at 1.0 ns printed the same run, FIGURE and STATUS.dropped lines as the unchanged
bench, the ring run's end at 121,203.9 ns included, and the ring run printed one new line
(``drop sweep: offsets 155 to 161, request 180 core cycles after the frame's first edge``).

These places were read and left alone, because they belong to the detector or ring clock or are
absolute:

- resets: start_run's 100, 3, 7 and 300 ns, the reset lengths of 600, 700, 200 and 100 ns for rst_core_n
  (its minimum is 100 ns, 5 clk_ring cycles, in the interface specification, section Resets), 64 and 200
  to 300 ns for rst_det_n, 80 and 150 to 210 ns for rst_ring_n, and the random offsets within one
  detector or ring cycle.
- the spread of the three resets in test_reset_min (1.3 ns steps, 7.0 ns, 0.2 and 0.4 ns), which spans
  several detector cycles.
- the windows of the ring host and the reset bookkeeping, in ring periods. core_blocks_det already used
  128 x core_period for the bank clear.
- the time-outs of wait_det_count, wait_drained, host_write and host_read (20 to 60 µs) and the watchdog
  (400 to 600 µs). They bound work paced by the detector and the ring, and a faster core only shortens it.
  The longest run at 0.833 ns, reset_min, ends at 119.6 µs, well inside its 600 µs watchdog.
- stimulus offsets of 0.101 and 0.05 ns after a clock edge, and the 0.010 ns before det_ready is checked
  after rst_det_n.
- the 1,500 and 1,200 cycles of the backpressure stall and the 2,700 cycles that its message gives. In
  the printing copy the detector took its last beat before the stall about 420 core cycles after
  fs_ready was held low, at both periods (420 ns at 1.0 ns, 348 ns at 0.833 ns), so the 1,500-cycle
  fill leaves a wide margin.

tb/bia_model.sv holds no times and was not changed. tests/tests.mk gains bench-faults-periods, which runs
bench-faults at 1.0 ns and at design.json's core period. It runs both even when the first fails, and it
fails if either fails or if it is given fewer than two periods.

Runs
----

The twelve runs of design.json ran on the working tree of commit 0c4e7de with these changes, through
``make sim BUILD_DIR=build/h1/fin10/<run> SIM_FLAGS='<plusargs> +period_ns=1.0'`` (fin833 and 0.833 for
the other period), three at a time.
Each time includes the run's compile. The sign-off Verilator build (from the sign-off run below) then
ran each run's plusargs alone, one run after another, at each period.

=============== ========== ========== ============= ===================
Run             Simulator  Simulator  Verilator     Verilator
                1.0 ns     0.833 ns   1.0 ns        0.833 ns
=============== ========== ========== ============= ===================
workload        2.6 s      2.4 s      1.32 s        0.87 s
det_reset       2.3 s      1.9 s      0.90 s        0.85 s
core_reset      2.5 s      2.6 s      1.57 s        1.75 s
ring_reset      2.9 s      3.3 s      1.67 s        1.36 s
reset_min       4.7 s      4.7 s      2.10 s        3.07 s
backpressure    2.0 s      2.3 s      1.30 s        1.21 s
equal_origins   2.1 s      1.9 s      0.90 s        0.95 s
edges           2.4 s      2.4 s      1.83 s        1.86 s
word_distance   1.7 s      1.7 s      0.80 s        1.28 s
ring            2.3 s      2.6 s      1.77 s        3.39 s
random seed 1   1.8 s      1.9 s      1.41 s        1.68 s
random seed 2   1.7 s      1.6 s      1.98 s        2.01 s
All twelve      28.9 s     29.1 s     17.5 s        20.3 s
=============== ========== ========== ============= ===================

Every run ended in BENCH PASS at both periods, in both simulators. The simulator columns are from the
second of two sets of runs of the changed bench at each period, which took 10.1 s of wall-clock time at
each period with three jobs. The Verilator sets ran side by side, one for each period. At 0.833 ns the ring run ends at
125.4 µs (121.2 µs at 1.0 ns) and simulates 150,729 core cycles instead of 121,204, with 22 refused ring accesses
instead of 8. Both simulators found the same meeting offset::

   drop sweep: offsets 191 to 197, request 216 core cycles after the frame's first edge
   STATUS.dropped: a drop at offset 194 meets the write

At 1.0 ns the lines read 155 to 161, 180 and 158. The workload run gives 1.777 pixels a cycle at both
periods (10,750 cycles of traffic at 1.0 ns and 10,754 at 0.833 ns).

``signoff run signoff/bia_slice.toml --only lock,design,bench --out build/h1/so -j 4`` passed lock
(3 of 3), design (14 of 14) and bench (18 of 18, 48.6 s with the Verilator build) at 0.833 ns. Its
simulation time was 20.8 s (rtl_simulation_s), against the budget of 40 s. Sign-off applied 0.832 ns to
clk_core and put bench_pixels_per_cycle at 1.777 and bench_cycles at 10,754. The other checks of
sign-off were not run.

Wrong-rule variants
-------------------

``make -j 3 bench-faults-periods FAULT_WORK=build/h1/faults`` took 32 s and passed at both periods. The
catch strings were not changed. The sweep variants are caught at the meeting offset of each period:

=================== ========================================================== ===============================
Variant             Caught at 1.0 ns                                           At 0.833 ns
=================== ========================================================== ===============================
ignores_x           a drop for X alone: read of 0102 returned 00000000         same line
ignores_y           a drop for Y alone: read of 0102 returned 00000000         same line
not_sticky          a drop for X alone: read of 0102 returned 00000000         same line
any_write_clears    a write of 0 to STATUS: read of 0102 returned 00000000     same line
bit0_clears         a write of 1 to STATUS.saturated: read of 0102 returned    same line
                    00000000
clear_wins          STATUS sweep at offset 158: STATUS 00000000, expected      offset 194, same values
                    00000008
counter_clear_loses DROP_X sweep at offset 158: STATUS 00000000, expected 8    offset 194, same values
no_reset            rst_core_n in mid-traffic: read of 0102 returned 00000008  same line
wrong_bit           a drop for X alone: read of 0102 returned 00000010         same line
ignores_beat        unseen: the run passes, as no run can drop a beat with     unseen, same line
                    LANES = 2
=================== ========================================================== ===============================

Both periods ended with ``all 9 variants caught, the clean copy passes``. The target was seen to fail
twice. The first time was with the unchanged bench (``BENCH_FILES`` pointing to a copy of it under
build/h1), which passed at 1.0 ns but failed at 0.833 ns with ``FAIL clean copy: the ring run did not
pass`` and ended in ``bench-faults-periods: FAIL``. The second time was with ``BENCH_FAULT_PERIODS=1.0``,
where it failed before any run started.

``make unit UNIT_DIR=build/h1/unit`` passed (``unit: 76732 slots, 0 errors``). ``make -j 3 unit-faults
FAULT_WORK=build/h1/faults`` caught all 10 variants with their named checks, and the clean copy passed.

Weak points
-----------

- With the unchanged bench at 0.833 ns, clear_wins and counter_clear_loses were still reported as caught
  (``STATUS sweep at offset 155: DROP_X 0, expected 1``), by the broken plan and not by the meeting. The
  catch strings match any failure of a sweep trial, and only the clean copy's run shows that the sweep
  itself works. The target does fail in that case, because the clean copy fails.
- The count condition on the request edge was not seen to matter. A copy of the bench without the two
  new lines in drop_trial also passed the ring run at 0.833 ns with offset 194, because the frame edges
  that it chose happened to give 216 edges. The condition rests on the count above, not on a failure.
- The sweep spans 3 offsets on either side of the expected meeting (22 cycles before the request edge).
  A change of more than 3 cycles in the latency of the ring write or of the lane still fails the ring
  run, as before.
- Sign-off ran at 0.833 ns only, because it takes the period from design.json. At 1.0 ns the Verilator
  build was run by hand with each run's own command line.
- The time-outs and watchdogs stay in nanoseconds and were not tightened for the faster core.
