Bench of the one-lane derivative
================================

bia_slice_one_lane is checked by tb/bia_one_lane_tb.sv, a top of its own over the two-lane bench's
drivers, monitors, ring host and shared runs, which now stand in tb/bia_bench.svh and are sized by
LANES. Every frame-store beat, ring read and counter of its twelve runs is checked against the
scoreboard of tb/bia_model.sv at LANES = 1. The runs were made in the local
simulator (``make bench-one-lane``) and in Verilator 5.046 (``make bench-one-lane-verilator``) at
clk_core 1.0 ns, on the RTL of main at 3de6374, whose configuration still keeps the registers of
beamlets 16 to 31 at LANES = 1.

Runs
----

Times are wall-clock seconds with four runs side by side. The local simulator's reset_min run takes
the slice's random two-state start, which costs most of its 122 s.

================== ========= ======= ========= ======== ======================================================
Run                Simulated Local   Verilator Result   Content
                   (us)      (s)     (s)
================== ========= ======= ========= ======== ======================================================
workload           27.6      8.7     0.95      pass     the derivative's workload from line 1, two scans of 24
                                                        and 12 lines; pixels_per_cycle, DROP_BEAT 0
drop_beat          125.7     11.0    2.85      pass     beamlets 16 to 31 one beat each, STATUS.dropped from
                                                        the beat alone, cleared before each; the DROP_BEAT
                                                        search against a dropped beat
last_dropped       22.2      8.7     0.84      pass     det_last on beamlet 20, the next scan on its rows, two
                                                        scans of dropped beats alone, each with a normal scan
dropped_lines      55.6      11.7    0.32      fail     a first line and a last line of dropped beats alone
config_high        136.7     12.1    1.88      fail     beamlets 16 to 31 written and read, beamlet 4 after
                                                        beamlet 20, lane 1's table and staging register, a scan
det_reset          23.8      9.0     0.89      pass     rst_det_n in mid-line and at a line's end, a beat in
                                                        the first cycle after it
core_reset         42.5      13.4    0.97      pass     rst_core_n in mid-traffic, frames during it, a write
                                                        in the first ring cycle after it
ring_reset         42.1      14.0    1.14      pass     rst_ring_n in each phase of a frame and an access, an
                                                        access in the first ring cycle after it
reset_min          121.7     121.6   3.89      pass     minimum-length start from a random state, then every
                                                        reset at its minimum length, alone and together,
                                                        across FIFO transfers and ring handshakes
ring               121.6     15.1    0.90      fail     register access rules, tables, broken frames, the
                                                        STATUS.dropped sweeps
edges              67.9      12.3    2.10      pass     west and east edges, both accumulators saturated, rows
                                                        above 4095, rows above row 0
random (seed 1)    47.6      10.1    1.46      pass     random configurations and traffic over beamlets 0 to 31
================== ========= ======= ========= ======== ======================================================

The twelve Verilator runs took 18.2 s together, within sign-off's 40 s. A failing run stops at its first
error in Verilator, so its time there is shorter.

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

reset_min starts from random values at seed 1 in the local simulator (``--two-state=random:1`` on
bia_slice_one_lane, through ``random_start`` of tools/tools.mk), and Verilator takes
``+verilator+rand+reset+2 +verilator+seed+7`` from the run's own plusargs. Its traffic draws beamlets 0
to 15 only, because a scan whose first line holds dropped beats alone meets the first fault below, which
the dropped_lines run shows on its own. With beamlets 0 to 27 the run from the minimum start failed on
that fault at 3.7 us (scan 15, whose first four beats, on line 9, were of beamlets 19 to 26).

Wrong-rule variants
-------------------

``make bench-one-lane-faults`` applies each patch to a copy of rtl/ under build/faults/one_lane/ and
runs drop_beat on it. The clean copy passes.

=================== =================================================================================
Variant             First failing check
=================== =================================================================================
ignores_beat        a dropped beat of beamlet 16: read of 0102 returned 00000000, expected 00000008
counter_clear_loses DROP_BEAT search at offset 180: STATUS 00000000, expected 8
=================== =================================================================================

ignores_beat passes every run of the two-lane bench, and the one-lane bench now catches it at the
block's ports.

Failures
--------

config_high and ring fail on review row D1, which the configuration change will answer. A register of
beamlet 16 to 31 keeps what is written and reads it back::

   ERROR: tb/bia_bench.svh:62: ring read of 0080 returned 000d0005, expected 00000000
   ERROR: tb/bia_bench.svh:62: ring read of 0088 returned 00110033, expected 00000000

All 48 errors of config_high are such reads. Beamlet 4 read back correctly after the writes to
beamlet 20, the scan's pixels matched, and the table of lane 1 read 0 with lane 0's staging register
untouched.

dropped_lines fails on two rules of the specification, section Window, retire and issue, with which
the reference model agrees (``compare_stream.py --lanes 1``: ``rtl sent pair 24 where the model expects
pair 16 of scan 0``, then ``pair 12 where the model expects pair 46 of scan 2``):

- B0 of a scan whose first line holds dropped beats alone. Beats of beamlets 16, 19, 22, 25, 28 and 31
  on line 5 open the scan, and its runs start on line 7 (line_step 4, D 4, origin_y_min 0). The
  specification gives B0 = max(0, 0 + 5 x 4 - 4) = 16, from the pop of the scan's first beat, and the
  RTL starts at pair 24, from the line of the first run. Rows 16 to 23 (32 beats of zeros) do not
  leave. The specification's sentence that a scan without a run never opens its window reads the
  other way, so either text or RTL must change.
- The pairs below a last line of dropped beats alone. Runs on lines 5 to 9 reach row 44, and beamlets 16
  to 31 on line 13 end the scan. With v_last = 13, R = 0 + 13 x 4 - 4 = 48, so the pair (46, 47)
  leaves as well (8 beats of zeros), and the RTL ends the scan at pair 44, as if v_last were the line
  of the last run.

After the second fault the scoreboard takes the next scan's pairs as the missing pair's scan, so the
other 92 errors of the local run (pixels, the rows left waiting and the counters) follow from it.
last_dropped, whose scans end on dropped beats on a line with runs or hold no run at all, passes.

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
tb/bia_model.sv         +31 -8        lanes (2 unless given), lane_of, DROP_BEAT counted and cleared by a
                                      write, beamlets from 16 x lanes and tables of lanes from lanes
                                      ignored and read 0, a beat without a lane dropped at the pop with
                                      its line kept as the scan's last
tb/bia_frame.sv         +2            drop_beat, the dropped beats of a candidate
======================= ============= ===================================================================

bia_scan.sv, bia_random.sv, bia_grid.sv, bia_extra_tb.sv and cfg_regs_dropped_tb.sv are unchanged.
The twelve two-lane runs at 0.833 ns gave logs equal line for line to those of 3de6374 in the local
simulator, but for the file names of the messages. The two-lane bench builds in Verilator from
design.json's files, without rtl/bia_slice_one_lane.sv, and sign-off's design and bench checks of
signoff/bia_slice.toml pass on it (18 of 18 bench items, bench_pixels_per_cycle 1.777).

Not run
-------

- Sign-off's bench, coverage and mutants checks of the derivative: design_one_lane.json and
  signoff/bia_slice_one_lane.toml were not on main, so coverage at LANES = 1 and the survivors of its
  draw are not known.
- The configuration change of review row D1 had not landed, so config_high and ring were not seen to
  pass.
- Gate-level runs of the derivative, which need its netlists.
- Seeds of random other than 1, and the two-state start at seeds other than 1.
- The two-lane backpressure run, which holds fs_ready low for several line times, is left out of the
  twelve. The one-lane runs hold fs_ready low only at random (random, last_dropped and the reset runs).
- A read of every address from 0x8200 to 0x83FF: the runs read the words that the scans use, 0x8200
  and 0x83FF.
