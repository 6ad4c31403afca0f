Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second review of the plan added the cases S1 to S4. Each
finding below has the failing case, its severity, the fix in the specification, and the test or run that
covers it. Bench runs are named by their +test argument.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Two lanes on equal origins with a rotating priority keep their heads 0 or 1 bank column apart and never settle; the workload runs near 1.0 pixel a cycle.
     - The arbiter holds the lane that moves the pair toward two bank columns apart; the choice for equal columns alternates only between runs.
     - bench equal_origins (1.777 pixels a cycle); cycle model; bench workload
   * - R2
     - serious
     - The drain's 16 words per 32 pixels find too few free slots when the lanes are in phase; the budget falls to 1.52 to 1.60 pixels a cycle.
     - Bank slots bound at 8 / 4.5 = 1.78 pixels a cycle; the drain reads row pairs, free slots first, then whole cycles.
     - cycle model (1.78); bench workload FIGURE pixels_per_cycle (1.777)
   * - R3
     - serious
     - fs_ready held low: rows stop clearing while the lanes keep issuing onto uncleared rows, and pixels are lost.
     - A run issues only when every row it can reach is free; the stall backs up to det_ready. Legal range derived.
     - bench backpressure
   * - R4
     - serious
     - The last rows of a scan never retire, and the next scan merges into stale sums.
     - det_last ends the scan; every live row retires and the window restarts.
     - bench workload (two scans)
   * - R5
     - serious
     - A reset of one FIFO side alone clears the pointers at different times; stale beats are popped or beats are taken in reset.
     - Both resets reach both sides; halt handshake; pointers clear only while both sides are halted.
     - bench det_reset, core_reset, reset_min
   * - R6
     - serious
     - The ring cannot refuse a second access or one during a core reset; a ring reset mid-frame misframes the chain.
     - Fixed-length frames with a hop count and a status byte; refusal and retry; forwarding restarts at a frame boundary.
     - Murphi ring model; bench ring, ring_reset
   * - R7
     - serious
     - A ring reset while a table write waits tears the write.
     - Held address, data and read data have no reset; the core copies on first sight; the ring side waits for the acknowledge to fall after a reset.
     - Murphi ring model; bench ring_reset, reset_min
   * - R8
     - serious
     - Port buffer, clock multiplexer, trunk, gate and leaf exceed the 350 ps insertion cap in RVT and nearly in LVT.
     - SLVT clock cells, M5/M6 clock routing with a spacing rule, root at the die's middle, planned mean 280 ps.
     - trial clock tree; clock report after routing (271 ps worst, 246 ps mean at SS)
   * - R9
     - serious
     - 12 um pin-side channels between banks get no well taps.
     - Banks paired pin to pin across 24 um channels, pairs back to back with the gap blocked.
     - signoff --early tap rule; floorplan check
   * - R10
     - serious
     - Static IR with point feeds on a 40 um bump pitch reaches about 6%, pad feeds 3.3%.
     - M8 and M9 sized for about 2%; feeds over each bump's pad area; a denser pitch asked of integration if still over.
     - signoff ir on the routed layout
   * - M1
     - minor
     - X = -1 wraps to 63 in 6 bits.
     - Signed positions; X below 0 or above 63 dropped and counted.
     - bench edges
   * - M2
     - minor
     - The quotient rounds to 256 and wraps to 0 after saturation.
     - Output clamped at 255.
     - bench edges
   * - M3
     - minor
     - A 12-bit row number wraps after line 511.
     - fs_row is 16 bits.
     - bench edges
   * - M4
     - minor
     - LANES = 1 steers odd beamlets to a missing lane.
     - All beats to lane 0; beamlets of 16 x LANES or more dropped and counted.
     - RTL lint at LANES = 1; no run, since LANES stays 2
   * - M5
     - minor
     - Gated groups see no clock edge in reset, so fs_valid leaves reset unknown.
     - Every clock gate's enable includes its domain's reset (the FIFO entries, which have no reset, excepted).
     - four-state check (tools/xcheck.sh)
   * - M6
     - minor
     - Unequal lane-to-bank latencies let grants of two cycles meet at one bank.
     - One fixed latency for the lanes and the drain.
     - bench word_distance and the bit-true sums of every run; not visible at the ports
   * - M7
     - minor
     - A registered write-data path loses an update two cycles back.
     - The adder drives the write port; a forward register holds the last write.
     - Murphi bank model; bench word_distance
   * - M8
     - minor
     - One offset for all corners shrinks at FF beyond 15 ps.
     - Planned arrival per group per corner, from the trial tree.
     - clock report at SS, TT and FF
   * - M9
     - minor
     - South-edge middle pins fall on bank 4.
     - Clock, reset and scan pins between table 1 and the banks.
     - floorplan check
   * - S1
     - serious
     - A reset of one domain in mid-scan leaves the window and the detector on different lines, and the input hangs.
     - rst_det_n ends the scan in the core; after rst_core_n the window is placed from the first beat's line.
     - bench det_reset, core_reset
   * - S2
     - serious
     - Each reset asserts asynchronously into the other domain's running logic, which samples part of the change.
     - The other domain sees each reset through a synchronizer of both edges; halt handshake before any pointer clears.
     - bench reset_min; sign-off crossings
   * - S3
     - serious
     - The legal range ignores the spread of origin_y, so an allowed configuration deadlocks a lane.
     - The rule is (max origin_y - origin_y_min) + line_step + 2D + 2 <= 32, a programming rule of the interface.
     - bench random (legal configurations)
   * - S4
     - minor
     - A run at line 0 reaches rows above the mosaic's top (negative Y) when origin_y_min is below D. In the circular window row -1 falls on the storage of row 31 and adds into a row that is still to come.
     - The programming rule keeps origin_y_min + v x line_step - D at 0 or above for the first line v of a scan. Where it is broken, the window starts at row 0, footprint pixels below row 0 are dropped and counted in DROP_Y, and every row from row 0 leaves as usual.
     - bench edges (last scan, alone with +test=top_edge): 140 footprint pixels above row 0 dropped, DROP_Y and rows 0 to 41 checked; make model-compare
