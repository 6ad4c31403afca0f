Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second review of the plan added the cases S1 to S3. Each
finding below has the failing case, its severity, the fix in the specification, and the test or run that
covers it. Bench runs are named by their +test argument.

======== ========= ============================================================== ========================================================== =======================================
Finding  Severity  Failing case                                                   Fix                                                        Covered by
======== ========= ============================================================== ========================================================== =======================================
R1       serious   Two lanes on equal origins with a rotating priority keep      The arbiter holds the lane that moves the pair toward two  bench equal_origins (rate) and the
                   their heads 0 or 1 bank column apart and never settle; the    columns apart; fairness alternates only between runs.      crossbar's assertion on the settled
                   workload runs near 1.0 pixel a cycle.                                                                                     phase; bench workload
R2       serious   The drain's 16 words per 32 pixels find too few free slots    Bank slots bound at 8 / 4.5 = 1.78 pixels a cycle; the     cycle model (model/cycle_model.py);
                   when lanes are in phase; the budget falls to 1.52 to 1.60.    drain reads row pairs, free slots first, then whole        bench workload FIGURE pixels_per_cycle
                                                                                  cycles.
R3       serious   fs_ready held low: rows stop clearing while lanes keep        A run issues only when every row it can reach is free;     bench backpressure
                   issuing onto uncleared rows, and pixels are lost.             the stall backs up to det_ready. Legal range derived.
R4       serious   The last rows of a scan never retire, and the next scan       det_last ends the scan; every live row retires and the     bench workload (two scans)
                   merges into stale sums.                                       window restarts.
R5       serious   A reset of one FIFO side alone clears pointers at different   Both resets reach both sides; halt handshake; pointers     bench det_reset, core_reset, reset_min
                   times; stale beats are popped or beats taken in reset.        clear only while both sides are halted.
R6       serious   The ring cannot refuse a second access or one during a core   Fixed-length frames with a hop count and a status byte;    Murphi ring model; bench ring,
                   reset; a ring reset mid-frame misframes the chain.            refusal and retry; restart at a frame boundary.            ring_reset
R7       serious   A ring reset while a table write waits tears the write.       Held address, data and read data have no reset; copy on    Murphi ring model; bench ring_reset,
                                                                                  first sight; wait for acknowledge low after reset.         reset_min
R8       serious   Port buffer, clock mux, trunk, gate and leaf exceed the       SLVT clock cells, M5/M6 clock routing with a non-default   trial clock tree report; insertion and
                   350 ps insertion cap in RVT and nearly in LVT.                rule, root at the die's middle, planned mean 280 ps.       skew script after routing
R9       serious   12 um pin-side channels between banks get no well taps.       Banks paired pin to pin across 24 um channels, pairs       signoff --early tap rule; floorplan
                                                                                  back to back with the gap blocked.                          check script
R10      serious   Static IR with point feeds on a 40 um bump pitch reaches      M8 and M9 sized for about 2%; pad-area feeds; the IR       signoff ir on the routed layout
                   about 6%, pad feeds 3.3%.                                     check before freeze; a denser pitch asked if still over.
M1       minor     X = -1 wraps to 63 in 6 bits.                                 Signed positions; X below 0 or above 63 dropped.           bench edges
M2       minor     The quotient rounds to 256 and wraps to 0 after saturation.   Output clamped at 255.                                     bench edges
M3       minor     A 12-bit row number wraps after line 511.                     fs_row is 16 bits.                                         bench edges
M4       minor     LANES = 1 steers odd beamlets to a missing lane.              All beats to lane 0; beamlets of 16 x LANES or more        synthesis at LANES = 1 (not run: LANES
                                                                                  dropped and counted.                                       = 2 is the chosen setting)
M5       minor     Gated groups see no clock edge in reset; fs_valid unknown.    Every clock gate's enable includes its domain's reset.     four-state simulation script
M6       minor     Unequal lane-to-bank latencies let grants of two cycles       One fixed latency for the lanes and the drain.             crossbar assertion; bench word_distance
                   meet at one bank.
M7       minor     A registered write data path loses an update two cycles back. The adder drives the write port; a forward register       Murphi bank model; bench word_distance
                                                                                  holds the last write.
M8       minor     One offset for all corners shrinks at FF beyond 15 ps.        Planned arrival per group per corner.                      schedule script at every corner
M9       minor     South-edge middle pins fall on bank 4.                        Clock, reset and scan pins between table 1 and the banks.  floorplan check script
S1       serious   A reset of one domain in mid-scan leaves the window and the   rst_det_n ends the scan in the core; after rst_core_n the  bench det_reset, core_reset
                   detector on different lines, and the input hangs.             window is placed from the first beat's line.
S2       serious   Each reset asserts asynchronously into the other domain's     The other domain sees each reset through a synchronizer    bench reset_min; crossings check
                   running logic, which samples a part of the change.            of both edges; halt handshake before any pointer clears.
S3       serious   The legal range ignores the spread of origin_y; an allowed    The rule is (max origin_y - origin_y_min) + line_step +    bench random (legal configurations);
                   configuration deadlocks a lane.                               2D + 2 <= 32, stated as a programming rule.                interface specification
======== ========= ============================================================== ========================================================== =======================================
