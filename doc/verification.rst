Verification
============

The slice is verified at three levels: a bit-true reference model and two Murphi models written from
the specification before the RTL, a self-checking testbench at the top level written from the
specification by an engineer who did not write the RTL, and the project's own checks of the netlist
and layout. Sign-off runs the testbench on the RTL and on the synthesized and final netlists, measures
coverage and draws mutants.

Reference model
---------------

model/bia_model.py gives the expected frame-store beats and counters for any beat stream and
configuration. It follows the warp arithmetic, the saturating accumulation, the drops and the row rule
of the specification, and is a function of the input alone. model/test_bia_model.py holds 20
hand-computed cases (a pixel at an integer position, a half-pixel split, saturation and the 255 clamp,
a negative X, the row-pair rule, interpolation rounding, the table regions and the staging register).
Each of six deliberately broken copies of the model failed at least one case.

model/cycle_model.py runs the arbiter and the drain on the reference workload cycle by cycle. It gives
1.78 pixels a cycle with whole drain cycles after a retired pair has waited 32 cycles, and settles two
lanes on equal origins at two bank columns apart after two held cycles.

The testbench's scoreboard is a second implementation of the same arithmetic in SystemVerilog. With
``+dump`` the bench prints its stream into the log, one record a line: every register write and detector
beat that the slice accepted, every frame-store beat and every ring read. ``make model-compare`` runs the
workload, both random runs and the edges run in the simulator with ``+dump``, and
model/compare_stream.py feeds each stream's writes and beats to the model in their order. It checks
every ring read against the model's registers and counters, and every frame-store beat against the
model's, row pair by row pair with a free order inside a pair. It fails on any difference, and on a
stream that is missing, empty, cut short, or holds a reset or a line that it cannot parse. The model
follows no reset, so the runs with resets are not compared. ``make model-compare-selftest`` flips one
bit of one frame-store beat of the workload's stream and must see the comparison fail.
model/test_compare_stream.py shows each of the other failures. Both targets run in continuous
integration and take about 9 s and 3 s.

The first comparison found no difference between the model and the RTL, so none between the model
and the scoreboard either, which passed every run compared:

==================== ========= ========= ===== ===========
Stream               fs beats  Row pairs Reads Differences
==================== ========= ========= ===== ===========
workload             1,232     154       5     0
random (seed 1)      680       85        17    0
random (seed 2)      448       56        16    0
edges                712       89        21    0
==================== ========= ========= ===== ===========

The streams of backpressure, equal_origins, word_distance and ring_reset, of random with seeds 3 to 40,
of seeds 2 to 5 of the workload, edges, word_distance and backpressure, and of the workload and both
random runs in Verilator matched as well. Three differences between the model and the scoreboard
remain by design, and no legal stream reaches them:

- The model drops a footprint pixel below the scan's first row B0 and counts it in DROP_Y. The
  scoreboard fails the run instead, because only an offset of D rows or more reaches such a row.
- The scoreboard also accepts STATUS.saturated where an accumulator reached its maximum exactly. The
  model and the RTL set it only on an overflow.
- The scoreboard follows a reset by trying every prefix of the beats in flight. The model has no reset.

The local simulator and Verilator evaluate the function calls of one concatenation or one argument list
in different orders, which the language leaves open. One seed therefore draws other pixels and grids in
each, and the streams of the two simulators differ while both match the model. The comparison runs in
the local simulator.

Model checking
--------------

Two Murphi models are checked with rumur. ``make model`` translates each to C, compiles it with
``cc -O2 -mcx16``, runs it on four threads and fails on any error or unreached cover. The runs are
kept out of continuous integration.

=============================== ======== =========== ======================
Model                           States   Rules fired Time (4 threads)
=============================== ======== =========== ======================
model/murphi/bank_pipeline.m    62,848   311,520     18 s
model/murphi/ring_handshake.m   8,132    16,579      under 1 s
=============================== ======== =========== ======================

The bank model advances one clock cycle per rule. In every cycle it chooses whether the FIFO offers a
beat, which lane is held when the queue heads share a bank, and whether the drain is stopped by its
output queue, takes the free slots or takes a whole cycle. It checks that every update is counted
exactly once, that no update is written to a row after its retire, that at most one operation reaches
a bank in a cycle, and that the drain's read of a word returns every update issued to it. It also
checks that every scan drains from every reachable state. Its cuts against the design:

=================== ===================================== ==========================================
Item                Design                                Bank model
=================== ===================================== ==========================================
Banks and words     8 banks, 16 words of 2 halves         4 banks {Y[0], X[0]}, 2 words (Y[1]) of 2
                                                          halves (X[1])
Window              32 rows by 64 pixels                  4 rows (two pairs) by 4 pixels
Lanes               runs of 16 pixels                     one run of 2 pixels per line
Queues              2-beat queues, footprint queue        2-beat queues, footprint queue of 2, lane
                                                          pipeline of no depth
Geometry            registers                             line_step 1, D 0, origins 0
Scans               any                                   2 scans of 4 lines
Crossbar            one fixed latency                     one register stage
Arbiter             held lane from the heads' X           either lane may be held
Drain               64 words a pair                       4 words a pair
Accumulators        saturating                            update count without saturation
=================== ===================================== ==========================================

Saturation is left out because saturating additions of positive values commute. Every latency that
the specification does not state is taken as short as possible, which can only bring requests closer.

The ring model carries the handshake as edges that travel through each receiver's synchronizer, and
every edge that a state does not expect is an error. It checks that the core copies only stable held
registers of the request it sees, that the ring side completes each access once and only after the
core performed it, that the core performs an access at most once between two core resets, and that
every access closes from every reachable state. It runs three accesses (write, read, write) with up to
two resets of each side, asserted in any state. Frame parsing, hop counts, the status byte and the
refusal of frames during a core reset are left out; the bench covers them.

The models showed four gaps that the specification now closes: a run has landed when its banks have
written it, the forward register holds zeros after a clear, the ring handshake needs the core's
completion time and each reset's length to outlast the other side's synchronizer, and an access open
across a core reset may be performed twice.

Testbench
---------

tb/bia_slice_tb.sv, with the drivers, monitors, ring host and shared runs of tb/bia_bench.svh, drives the four clocks (clk_det at 4.004 ns and clk_ring at 20.012 ns, so that
their phases drift against clk_core), the resets, the detector stream, the frame-store ready and a
ring host, and predicts every frame-store beat with its scoreboard. The twelve runs below passed on the
RTL in Verilator and in the four-state simulator. Times are the wall-clock seconds that Verilator
reported in the bench check of the sign-off run SO-3 (its logs in build/signoff/bia_slice/bench).

================== ===== =====================================================================
Run                Time  Content
================== ===== =====================================================================
workload           1.3   reference workload of 32 beamlets, two scans; FIGURE pixels_per_cycle
det_reset          1.2   rst_det_n alone in mid-traffic, a beat in the first cycle after it
core_reset         1.1   rst_core_n alone in mid-traffic, ring frames during it, an access after it
ring_reset         1.9   rst_ring_n alone at each phase of a frame and of an access
reset_min          3.2   every reset at its minimum length, alone and together, from random
                         traffic, swept across the phases of FIFO transfers and ring accesses
backpressure       1.4   fs_ready low for several line times; det_ready falls, nothing is lost
equal_origins      0.9   lane pairs on equal origins; the rate must settle near the workload's
edges              3.0   negative X at the west edge, both accumulators saturated, rows over 4095,
                         rows above row 0 from line 0 (alone with +test=top_edge)
word_distance      1.2   grids that land successive pixels on one word 1, 2 and 3 cycles apart
ring               1.2   back-to-back writes, refusals, reads and fetch, table staging, broken frames
random (seed 1)    1.4   random legal configurations and traffic
random (seed 2)    2.1   random legal configurations and traffic
================== ===== =====================================================================

The bench takes the core period from +period_ns, which sign-off adds from design.json (0.833 ns for the
1.2 GHz grade), and rounds it to whole picoseconds (832 ps). Every step that counts core cycles does so in
core periods, not in ns: the drop sweep of the ring run, the backpressure run's count of stalled detector
edges (250 core periods of a 1,200-cycle window), the drain's quiet window of 3,000 core cycles and the
phase steps of reset_min (runs/bench_periods.rst lists each place). Reset lengths, the ring and detector
windows, time-outs and watchdogs stay in ns. All twelve runs pass at 1.0 and at 0.833 ns, in the local
simulator and in Verilator.

The last scan of edges breaks the rule on origin_y_min + v x line_step - D on purpose (origin_y_min 1,
D 3, line 0), because no legal stream reaches a row above row 0. It drops 140 footprint pixels above
row 0, checks DROP_Y and checks every row through row 41, which holds the storage that rows -2 and -1
would wrap to.

Six deliberately broken copies of the RTL (no forwarding, no rounding, no clamp, ring accepting in
core reset, det_ready not falling, a lane that ignores the window base) were each caught by at least
one run. The last one fails the edges run with DROP_Y 0 where 140 were expected and with wrong pixels in
rows 30 and 31. After rst_det_n the bench
accepts any prefix of the beats in flight as lost and lets the output choose; every det reset seen so
far matched exactly one prefix.

tools/xcheck.sh is the four-state check: no control output (det_ready, fs_valid, ring_out_valid) is
unknown after reset. With ``--broken`` it runs a copy whose fs_valid passes through a register without
reset, and fails.

The review's M6 (one operation per bank per cycle) is not visible at the ports. It follows from the
crossbar's structure, which gives each bank one operation port, and the bit-true sums of every run
would show a lost update. M4 (LANES = 1) is run by the one-lane bench below.

Sign-off's function checks
--------------------------

In the whole sign-off run SO-3 at commit 5b635b1 (runs/signoff_excerpt.txt) the twelve runs passed on
the RTL and, from three random starts and from all ones, on the synthesized and the final netlists
(24 gate simulations). Coverage reached 99.4% of lines and 98.3% of branches. Of the mutants, 30 of 30
over all modules and 19 of 20 in control logic were caught. The survivor is the clear term of the drain's fill flags
(``start && column_next[0] == buffer[0]`` stuck at 0 in the reset of u_drain.filled). Twenty more runs of the random and word_distance tests did not
catch it. It is equivalent in the drain's context, as the fill-flag proof below shows, so no bench run
can catch it. Sign-off still counts it as a survivor, because its own proof of the mutant stops
undecided after about a minute.

Fill-flag proof
---------------

Mutant 100 removes the clear at a column's start from one fill flag. In sign-off's mutated netlist its
select feeds the clear of u_drain.filled[0][9] alone, the flag of slot 9 of buffer 0, which holds the
first word (word parity 0) of bank 5 for the second beat of a column. Once set, the mutant's flag stays
set until reset. It changes an output only if the beat's other seven flags are set while slot 9 still
waits for its word, which needs bank 5's second word (slot 13) to arrive before its first. The drain
requests a bank's first word before its second, and a bank returns its words in grant order after one
fixed latency, so that state is never reached. The same argument holds for the flag of every bank's
first word (slots 0 to 3 and 8 to 11 of both buffers), but only the drawn flag was proven.

``make formal`` runs formal/drain_filled.sby with SymbiYosys. The model holds the drain, the crossbar
and bank 5 as written, and the clock gates' cell model becomes flop enables (formalff -declockgate).
formal/drain_filled.sv keeps a second copy of the flag as the mutant would, cleared by reset alone, and
asserts that the beat's ready bit is the same with this copy in place of the design's flag, in every
cycle after the first. The flag is read by that ready bit alone, so wherever the assertion holds the
mutant's next state equals the design's apart from the flag, and by induction the mutant's outputs
equal the design's in every cycle. A miter of two whole drains, data paths included, did not finish in
15 minutes, which is why the ready bit is compared instead.

The one assumption is a reset in the first cycle. Every other input is free in every cycle. The table
gives what else the model leaves free or leaves out. Each free value admits every behaviour of the part
that it replaces, so the proof holds for the block as built.

============================== ============================================ ==========================================
Part                           In the model                                 Reason
============================== ============================================ ==========================================
Lanes, unpacker, ring,         footprints, tracking events, run issue and   covers every behaviour of the units that
configuration, frame store     reach, registers, fs_ready and scan_en free  drive these inputs
Banks 0 to 4, 6 and 7          read-out valid, word and data free           slot 9's flag takes only bank 5's words
Register file of bank 5        read data free                               no word's content reaches a flag or grant
Retire decisions               retire_current and retire_next free          a pair may retire in any cycle; with the
                                                                            row arithmetic kept, the proof did not
                                                                            finish in 15 minutes
Sweep after reset              bank 5's sweep counter free                  the sweep may end in any cycle, which
                                                                            shortens the traces
Run-queue overflow check       removed                                      it is checked by the bench and constrains
                                                                            nothing
============================== ============================================ ==========================================

No assumption is needed on the unpacker during the banks' sweep after reset. A clear granted during the
sweep returns no word, but the mutant's flag is then still clear from the reset, like the design's.

The cover and the two runs that must fail show that the proof is not vacuous and would see a live
mutant of the same kind. No run can fail on mutant 100 itself, since it is equivalent.

=========== ================ ============================================================= =========
Task        Engine           Result                                                        Time
=========== ================ ============================================================= =========
proof       abc pdr          proved in 4 s of ABC time                                     7 to 9 s
reach       smtbmc z3,       cover reached at step 19: the mutant's flag set, the
            depth 30         design's flag clear, the other banks' six words of the beat
                             written                                                       16 to 22 s
second_word abc pdr          counterexample in 29 to 35 steps for the same change on slot
                             13's flag, whose word comes last, so the mutant's beat leaves
                             before it                                                     16 to 50 s
swapped     abc pdr          counterexample in 33 to 55 steps on a copy of rtl/drain.sv
                             whose requests carry the inverted word parity, so each bank's
                             words fill slots 9 and 13 in the other order                  17 to 25 s
=========== ================ ============================================================= =========

The lengths of the counterexamples differ between runs, since pdr's traces are not the shortest, and
the times are those of three runs. ``make formal`` fails unless proof and reach pass and second_word
and swapped fail with a trace, and a time-out (600 s a task) or a run that gives no status also fails
it. It took 1.5 minutes on one thread
with SymbiYosys 0.68, Yosys 0.69 with its slang frontend, ABC 1.01 (yosys-abc) and z3 4.13.3. The run
is kept out of continuous integration.

``make formal-lane`` (formal/lane_equivalence.sby) proves that the lane with next_head gives the outputs
of release 1.2's lane (formal/warp_lane_release.sv) in every cycle, with scan_en held low, both lanes
started from zeros and rst free in every cycle: ABC's scorr -c closes the miter (formal/lane_miter.sv)
with the ring invariant (formal/lane_invariant.sv) asserted beside the outputs, in 2.4 to 2.8 minutes.
The invariant also holds for the lane alone from any power-up state with a reset first (k-induction,
2 s), a write into the ring in the cycle in which the head takes its only entry is covered at step 24,
and a copy whose next head misses a write into an empty ring fails the invariant at step 24
(bmc, 7 to 11 s). That is the failing run, since no run on the miter found the copy's failure within 4
minutes. In three runs the target took 2.8 to 3.3 minutes on one thread, with yices 2.7.0 for the lane
alone, and a time-out (240 s for the proof, 30 s for each other task) fails it.

Extra bench
-----------

tb/bia_extra_tb.sv is a second bench of the block, which signoff/bia_slice.toml declares as an extra
bench, so it counts for coverage and mutants but not at a release. It answers the survivors of two more
mutant draws (seeds 2 and 3) that change an output the block's bench never brings into view, and it
predicts every frame-store beat and counter with the model of tb/bia_model.sv. Its five runs pass at 1.0
and 0.833 ns: tables (every address bit of both tables, and two pixels whose weights show a lost bit of
fy), high_rows (rows above 65535 with the issue gate closed), late_retire (runs that land in the next
pair after the scan's last beat, at 32 delays), shift_mode (clk_scan on every domain, det_ready
exactly 135 clk_scan edges after rst_core_n, ring frames, register access and one short scan) and
ring_reset_table. It is the only bench that toggles clk_scan. ``make formal-seeds`` proves three more
survivors equivalent, each beside a variant that must fail with a trace, and ``make formal-arguments``
proves three of the last four (mutants 92, 94 and 100). For mutant 107 it proves equivalence in mode
func (task copy_func) and gives a counterexample in mode shift (copy_shift). runs/mutants_seeds.rst gives
the table of all 13, the proofs and that counterexample. With the bench, seed 2 catches 29 of 30 and 17
of 20, and seed 3 30 of 30 and 17 of 20, and the survivors left are the six proved equivalent and mutant
107.

ring_reset_table runs the slice at its functional clocks with beamlets 0 and 1 on every line, so that
both lanes fetch grid points in four of every 16 core cycles, and repeats one round 24 times. A table
write (half 1 of a word) is sent, and rst_ring_n falls 4.5 to 7.25 ns after the ring edge that takes its
last byte, while the core performs the write, and stays low for 100 ns. The frame must leave with bytes 0
to 7 and no status, and the write must land, since the core has seen it (interface specification,
Resets). Ten ring cycles after the release two frames follow with one idle cycle between them: the
first must be accepted and the second refused, since the first's access is still open. The second is
then sent again and must be accepted, and a read must return its data. The pairs are two halves of a new
table word, a table write and a read, or a beamlet register's write and read. Table words and registers
are read back at the end. The bench cannot see at its ports whether a write was held back, so a probe in
a scratch copy of the bench counted the rounds in which the reset met a write that waited for a grid
fetch: 9 of 24 at 1.0 ns and 6 of 24 at 0.833 ns. The run passes on the RTL and on a copy with mutant
107, which copy_func predicts. It fails on a copy whose ring node accepts a frame while its request is
up (the second frame of each pair accepted).

One-lane bench
--------------

tb/bia_one_lane_tb.sv is the bench of bia_slice_one_lane. It takes the two-lane bench's drivers,
monitors, ring host and shared runs from tb/bia_bench.svh with LANES = 1, runs clk_core at 1.0 ns and
checks every frame-store beat, register read and counter against the scoreboard at LANES = 1, which
reads 0 for beamlets 16 to 31 and for the table of lane 1 and counts dropped beats in DROP_BEAT. Its
workload is that of the specification, section Workload and legal range, from line 1. ``make
bench-one-lane`` runs the twelve runs in the local simulator, ``make bench-one-lane-verilator`` in
Verilator, and ``make bench-one-lane-faults`` the variants. runs/one_lane_bench.rst records the runs.

================== =====================================================================================
Run                Content
================== =====================================================================================
workload           16 beamlets as 4 columns of 4, two scans; FIGURE pixels_per_cycle, DROP_BEAT 0 (D4, E4)
drop_beat          each beamlet of 16 to 31 dropped and counted, STATUS.dropped set by the beat alone,
                   and a write to DROP_BEAT searched across a dropped beat (D4, E5)
last_dropped       det_last on beamlet 20 and the next scan on the rows that it held, and scans of
                   dropped beats alone on one line and on two, each followed by a normal scan (D2, E2)
dropped_lines      a scan whose first line, and one whose last line, holds dropped beats alone (E7)
config_high        every register of beamlets 16 to 31 written and read 0, beamlet 4 read after a
                   write to beamlet 20, the table of lane 1 and its staging register (D1, E6)
det_reset          the two-lane run with 16 beamlets
core_reset         the two-lane run with 16 beamlets
ring_reset         the two-lane run with 16 beamlets
reset_min          the two-lane sweeps with beamlets 0 to 15, after a start at every minimum reset
                   length from a random state of the slice
ring               the two-lane run; beamlets 16 and 17 and lane 1's table read 0
edges              the two-lane run with the one-lane workload where it takes it
random (seed 1)    random configurations and traffic over beamlets 0 to 31
================== =====================================================================================

A run with ``+start=minimum`` releases rst_det_n after 64 ns, rst_ring_n after 80 ns and rst_core_n
after 100 ns from the start, and in the local simulator the slice then starts from random two-state
values (``make bench-one-lane``). Sign-off's runs take ``+verilator+rand+reset+2`` for the same.

The drop_beat run catches ignores_beat at its first dropped beat and counter_clear_loses at the
meeting offset of its DROP_BEAT search, the ring run catches the other nine variants of STATUS.dropped
with the checks of the two-lane bench, and the clean copy passes both (``make bench-one-lane-faults``).
The search moves a frame to a write of DROP_BEAT against a beat of beamlet 20 one offset at a time
until the counter turns from 0 to 1, and STATUS.dropped must read 1 after every trial. A beat drop
has no pixel position, so each trial waits for a frame edge whose detector edge gives the offset
exactly.

Both models take a scan's lines from its steered beats alone, as the specification does (review row
E7). A scan whose first lines hold dropped beats alone takes B0 from its first line of runs, and one
whose last lines hold dropped beats alone ends at the pair holding its top. The dropped beats are still
counted, and det_last on one of them ends the scan. The unit case
test_dropped_lines_move_neither_base_nor_bound of model/test_bia_model.py holds both shapes of
dropped_lines and fails on a model that takes the lines of every popped beat. dropped_lines fails on
such a copy of the scoreboard with 94 errors, the first at pair 24 of the first scan.

Without dropped_lines, sign-off's checks on a scratch design file of the derivative reached 99.4% of
lines and 98.5% of branches, and caught 29 of 30 mutants over all modules and 14 of 20 in control
logic. The seven survivors change the timing of frame-store beats or nothing that the specification
binds (runs/one_lane_bench.rst, Coverage and mutants).

STATUS.dropped
--------------

STATUS.dropped came in release 1.2 as a metal-only ECO, whose RTL, bench and model patches now stand in
rtl/, tb/ and model/ (release 1.2 itself is built from its release commit, doc/integration.rst). The
reference model has the flag with six unit cases, one of them a beat dropped with LANES = 1.
model/compare_stream.py needs no change, since it compares whole STATUS reads. The workload, edges and
both random streams matched the model.

The scoreboard expects STATUS.dropped wherever it checks the counters, set by any counted drop and
cleared by a write of 1 to bit 3 or by rst_core_n. The edges run also writes 8 to STATUS after its
saturation case and checks that saturated stays set. The other checks stand at the end of the ring run,
and every read goes through the ring:

============================== =========================================================================
Check                          Content
============================== =========================================================================
After reset                    STATUS reads 0 at the start of the run, before any drop.
One kind alone                 One pixel dropped for X, then one for Y, each from a cleared flag, sets
                               the flag, while the other two counters read 0.
Writes that leave the flag     Writes of 0 and of 1 to STATUS and a write to DROP_X leave it set.
Clear                          A write of 8 to STATUS clears it.
Counter cleared with a drop    A sweep of a write to DROP_X across a drop. The flag reads 1 in every
                               trial.
Flag cleared with a drop       The same sweep with a write of 8 to STATUS. The flag reads 0 before the
                               trial in which drop and write meet, and 1 from that trial on.
Held                           Thirty-two beats without a drop leave the flag set.
rst_core_n in mid-traffic      The flag reads 0 after the reset and the rest of the scan.
============================== =========================================================================

A drop and a ring write cross different synchronizers, so no fixed delay between them puts them in one
core cycle. The bench drives every clock and so knows each edge in advance. A trial starts the write
frame on a ring edge and has a beat of beamlet 0 taken on a chosen detector edge, both at least 0.15
core cycles away from a core edge. Each synchronizer then takes the frame and the beat on a known core
edge, and the drift of 12 ps a ring cycle and 4 ps a detector cycle cannot move them across one during
the trial. The beat drops only its pixel p for X, which the lane issues p cycles after its first pixel.
The trial's offset is the count of core edges between the two clock edges plus p, so the drop's cycle
less the write's cycle is the offset less a constant of the design. Each sweep runs seven offsets,
planned in core cycles from the ring edge that raises the write request, 25 to 19 cycles before it: 155
to 161 at 1.0 ns and 191 to 197 at 0.833 ns. Every trial must keep the same count of core edges between
the frame edge and the request edge. With the write to DROP_X, the counter reads 0 up to the offset at
which drop and write meet and 1 after it. The bench takes that offset from the counter, fails unless the
sweep shows a 0 beside a 1, and holds the STATUS sweep to it. The meeting offset was 158 at 1.0 ns and
194 at 0.833 ns, in the local simulator and in Verilator.

Nine wrong-rule copies of cfg_regs.sv (tests/cases/dropped/) each failed the ring run with the check in
the table, at 1.0 and at 0.833 ns, and the clean copy passed it. ``make bench-faults FAULT_PERIOD=P``
plants each in its own copy under build/faults/ and runs the ring run at period P, and ``make
bench-faults-periods`` does so at 1.0 ns and at design.json's period (runs/bench_periods.rst). Sign-off
plants the same variants as the faults of signoff/bia_slice.toml.

=================== ===================================================== ========================================
Variant             Wrong rule                                            Failing check
=================== ===================================================== ========================================
ignores_x           the flag ignores the step of DROP_X                   one kind alone (X)
ignores_y           the flag ignores the step of DROP_Y                   one kind alone (Y)
not_sticky          the flag follows the drops of the last cycle          one kind alone (X)
any_write_clears    any write to STATUS clears the flag                   writes that leave the flag
bit0_clears         bit 0 instead of bit 3 clears the flag                writes that leave the flag
clear_wins          the clear wins over a drop in its cycle               flag cleared with a drop, offset 158/194
counter_clear_loses a drop in the cycle of its counter's clear is lost    counter cleared with a drop, offset 158/194
no_reset            rst_core_n leaves the flag                            rst_core_n in mid-traffic
wrong_bit           the flag reads on bit 4                               one kind alone (X)
=================== ===================================================== ========================================

The bench has these limits:

- With LANES = 2 every five-bit beamlet number has a lane, so no beat can be dropped, and the DROP_BEAT
  term of the flag is out of reach at the ports. A tenth variant, ignores_beat, passes every run.
  ``make bench-faults`` runs it and reports it as unseen. The model's case with LANES = 1, the unit
  bench below and the drop_beat run of the one-lane bench cover the rule.
- Only DROP_X is swept against its clearing write at the two-lane ports. A write to DROP_Y in the cycle
  of a drop is tried by the unit bench alone, and a write to DROP_BEAT by the unit bench and the
  one-lane bench.
- The sweeps find the meeting offset only within their seven offsets. A change in the latency of the
  ring write or of the lane that moves it outside fails the ring run, so it cannot pass unchecked.
- The catch lines of clear_wins and counter_clear_loses name the sweep, not the meeting offset, so a
  sweep that failed for another reason would also count as a catch. Only the clean copy's pass rules
  that out, as it did with the bench before it followed the core period, whose sweep failed at 0.833 ns
  on the clean copy too.
- The model takes writes and beats in the order of the stream, not by cycle, so it cannot give the
  outcome of a meeting. The ring run, which the stream comparison leaves out, holds those cases.

The new checks add 69 µs of simulated time to the ring run, which now ends at 121 µs. In the sign-off
bench check the twelve runs took 16.6 s of Verilator wall-clock time together before the change, and
16.6 s and 22.3 s in two runs after it on a loaded machine. The ring run took 1.2 s before and 1.8 s
and 2.8 s after.

In the sign-off function checks of the patched copy (lock, design, bench, coverage and mutants) every
check passed. Coverage reached 99.4% of lines and 98.3% of branches, and the new logic was covered in
full. Of the mutants, 30 of 30 over all modules and 19 of 20 in control logic were caught. No mutant
was drawn in the new logic, and the survivor is mutant 100 of the drain, as in release 1.1.

The unit bench tb/cfg_regs_dropped_tb.sv drives the ports of cfg_regs alone,
cnt_drop_beat included, and so reaches the beat kind that the ring run cannot. cnt_drop_* and acc_valid
each pass one register before they act, so a drop and a write driven in one cycle meet, and the bench
checks each meeting at its exact cycle for all three kinds without a sweep. It also reads STATUS in
consecutive cycles, which the ring never does, to see the flag set at the edge at which the counter
takes the step. For each kind it checks the drop alone, the flag held for 80 cycles, the writes that
leave or clear it, a write of 8 to STATUS and a write to the kind's counter from two cycles before the
drop's step to two cycles after it, and the flag on a saturated counter (DROP_BEAT after 65,534 beats).
It checks as well that rst clears the flag and that bits 0 to 2 read as before.

``make unit`` (tests/tests.mk) runs the bench, which passed in 76,732 cycles and 0.7 s in the local
simulator and passed in Verilator too. ``make unit-faults`` runs it on a copy of each variant under
build/faults/unit/ and passes only when the clean copy passes and
each variant fails first at its check. Every variant failed, ignores_beat included. The eleven runs took
8.2 s one at a time and 2.0 s with six jobs.

=================== ==========================================
Variant             First failing check of the unit bench
=================== ==========================================
ignores_beat        drop alone (beat)
ignores_x           drop alone (X)
ignores_y           drop alone (Y)
not_sticky          held (beat)
any_write_clears    write of 0 to STATUS (beat)
bit0_clears         write of 1 to STATUS bit 0 (beat)
clear_wins          clear meets drop (beat), offset 0
counter_clear_loses counter clear meets drop (beat), offset 0
no_reset            reset, the flag reads unknown
wrong_bit           read back, STATUS reads 0x17 for 0xf
=================== ==========================================

Defect bench
------------

tb/bia_defects_tb.sv builds either level (with the define ONE_LANE, bia_slice_one_lane) on the shared
drivers, monitors and scoreboard of tb/bia_bench.svh, records every frame-store beat, and checks that each
scan sends exactly its rows, in whole pairs and in ascending order. Its own watchdog ends a run at
150 us. The first three runs carry the input of one defect each of releases 2.0 and 3.1, top_row
that of the drop of a footprint at yhi = B + 32 (the specification, section Warp arithmetic, step 8),
and dropped_scans that of scans whose beats are all dropped at LANES = 1:

============== ======================================================================================
Run            Content
============== ======================================================================================
stale_newest   origin_y 105, ORIGIN_MIN 101, line_step 5, D 8; scan A (line 1), then scans B (lines 10
               and 12) and C (lines 10 and 15), all popped while the scan ahead still drains. B's rows
               142 to 175 and C's 142 to 189 must leave. C's line 15 waits at the issue gate until the
               retire bound, taken from the newest line popped for the scan, has freed pair 156, which
               a bound from B's last line would not. Eight rounds give C every scan number.
staging_reset  a half-0 table write, 12 clk_ring cycles later a half-1 write, and rst_core_n for 100 ns
               k + 0.5 clk_ring cycles after that frame's byte 0, for k = 0 to 12 on words of their own
               and every lane; the whole word must read back after the bank clear
step_zero      origin_y and ORIGIN_MIN 32, line_step 0, D 15 (2D + 2 = 32): one beat must send rows 16
               to 49, eight beats on one line the same rows, and at origin_y 31 rows 16 to 47
top_row        origin_y and ORIGIN_MIN 33, line_step 10, D 4, and a grid that moves beamlet 0 down by
               4.5 rows, so half of each footprint lands on yhi. On line 5 (yhi 88) beamlet 0 follows
               beamlet 2 and issues 20 cycles after B has reached 56, and B moves to 58 while it
               issues. Rows 38 to 89 must leave with row 88 empty, and DROP_Y must read 16.
dropped_scans  line_step 4, D 2, ORIGIN_MIN 8, beamlets 0 to 3 at origin_y 8, 9, 8, 9 and origin_x 0 to
               48. Each round sends scan A (lines 10 to 13), N scans of one beat (beamlet 16 + i mod
               16, line i) and scan C (line 3, u0 16), for N = 7, 8, 15 and 23. A's rows 46 to 65 and
               C's 18 to 25 must leave, DROP_Y must read 0 and DROP_BEAT N at one lane, 0 at two.
============== ======================================================================================

The scoreboard has no window, so top_row takes beamlet 0's footprints on row 88 out of the model's frame
and counts them as drops before any row leaves. A run that waits at the issue gate starts on a step of
B and ends before the next one, because the drain moves B every 24 cycles and a run takes about 20,
which is why beamlet 0 waits behind beamlet 2. A lane that takes the top-row flag in every cycle after
the issue writes row 88 from the step onward and reads DROP_Y 1. The margin is 4 cycles. With beamlet 2
four cycles slower, beamlet 0 would issue at B = 58 and the run would fail on the RTL with DROP_Y 0.

A scan of dropped beats alone opens no window and sends no row, but it still ends, and the next scan
opens as usual (the specification, section One-lane derivative). The drain numbers scans modulo 8, so an
unpacker that reports the end of such a scan to the drain gives scan C the number of scan A after 7, 15
or 23 of them, while A still drains, and with 8 both scans leave. On the RTL of release 3.2 the one-lane
run fails in its first round: C sends no row, and DROP_Y reads 48, which is C's 64 pixels less the 16 of
beamlet 3 that fall at X 64 to 79 and count in DROP_X. At two lanes beamlets 16 to 31 have a lane. The
run gives them origin_x 0 and origin_y 8 + b mod 2, which keeps each one-beat scan within the
programming rules, and one-beat scan i must send rows 4i + 6 to 4i + 11 for even i and to 4i + 13 for odd
i between A and C. The run ends after 21.2 us of simulated time at one lane and 29.6 us at two.

Sign-off's bench check runs the design file's bench alone, whose twelve runs are those of the main bench,
so both configurations declare this bench as an extra bench (coverage and mutants), and each defect, put
back by a patch in tests/cases/defects, is a fault whose command is this bench's run of it in the
simulator. The defect of dropped_scans needs beats dropped for their beamlet number, which LANES = 2
never has, so only the derivative's configuration puts it back. ``make bench-defects`` and ``make
bench-defects-verilator`` run the ten runs (five a level), and ``make bench-defects-faults`` puts back
each defect in a copy of rtl/ and requires its own run to fail on both levels, or on the one-lane level
for dropped_scans. ``make bench-defects`` and ``make bench-defects-faults`` run in continuous
integration. On the RTL of release 3.1 every run of a defect of that release failed: stale_newest and
step_zero sent no row of the scan that hung, and staging_reset read 0x5A5A0202_00000000 for word 42 at
k = 0, with the low half zero for k = 0 to 9 on both lanes. The step_zero defect fails top_row as well.

Checks that do not apply
------------------------

The block is one flat level, so flat timing across a hierarchy does not apply, and sign-off's levels
check has nothing to judge. Sign-off also reports frozen (no frozen start is
configured, since the clock ECO is a stage of the flow and not a change to a frozen design), antenna
(the kit has no antenna rules) and rebuilt (no committed view) as not applicable. Its faults check plants
the ten wrong-rule variants of STATUS.dropped, of which nine must fail the bench and ignores_beat must fail
``make unit``, and the defects of section Defect bench. The SDC sets no
clock-path slew limit, so no own slew measurement is needed. Sign-off's clocks check holds the clock
pins to 60 ps at the typical corner and measured 27.4 ps in SO-3.
