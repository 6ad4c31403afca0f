Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second review of the plan added the cases S1 to S4. The power plan of the re-closed layout (macro
clock gates, the bump assumption and the grid) was reviewed the same way, with the rows P1 to P6 and G1 to G6. Each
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
     - trial clock tree; make clocks on the layout of run 6 (274.6 ps worst, on clk_scan, and 248.7 ps mean of clk_core at SS)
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
   * - P1
     - serious
     - An ICGx1 in front of a macro clock pin (25 fF) rises in 149 to 172 ps with 300 to 350 ps of slew at SS, over the macro view's 227 ps, and puts the pin past the 350 ps insertion cap.
     - The tree stage sizes every gate that drives a macro clock pin up to ICGx4 in SLVT (about 55 ps and 80 ps of slew at SS), and the tree balances it.
     - sign-off clocks (clock slew); make clocks (cap, skew and schedule at SS, TT and FF in both modes)
   * - P2
     - serious
     - The port use behind the power estimate (banks 25%, tables 6%) contradicts the throughput target, which keeps every bank busy in about 90% of the cycles. The activity covered the whole workload run, three quarters of which is ring programming.
     - Power and IR take the activity of the steady traffic alone (FIGURE steady_start_ns and steady_end_ns of the workload run). Measured there, banks are busy in 97% of the cycles and tables in 30%. The re-closed layout with the gates draws 87.2 mW in steady traffic (SO-3), 4.2 mW less than the layout of run 4 without them.
     - sign-off power and ir (power.from_ns and to_ns); bench workload
   * - P3
     - serious
     - "Every offset" of the bump grid is undefined. A 40 um shift swaps VDD and VSS, so the distinct offsets fill 80 um by 40 um, and a grid study of 40 um by 40 um misses half of them. A pad may also miss every strap of its net.
     - The study covers 80 um in x by 40 um in y and is refined around its worst point. M9 straps of a net repeat every 6.0 um at 2.0 um, so a 16 um pad always covers two of them.
     - make ir-study; sign-off ir at the worst offset
   * - P4
     - minor
     - IR analysis counts each macro's power twice: the requirements' 3 mW and 1 mW are added to the views' own clock energy (5.38 mW a bank).
     - Kept as the locked limits configure sign-off, which errs on the safe side; the specification states it.
     - sign-off power (macro_power_mw)
   * - P5
     - minor
     - The specification says that every clock gate's enable includes its domain's reset, which the macro port gates do not.
     - The macro port gates are named as the exception: the macros have no reset, and the bank clear runs through the write enable.
     - bench core_reset, reset_min
   * - P6
     - minor
     - The plan does not say how the IR limit is shared between the slice and the chip.
     - The slice takes the whole 3% from the bump pads, since the bumps land on its own M9; the chip's drop up to the bumps is the chip's.
     - integration notes, section Supply
   * - G1
     - serious
     - The slice takes the whole 3% of IR drop, so any drop on the chip's side, such as 0.3 ohm a bump, puts the total over the limit.
     - None in the grid: no part of the chip's on-die grid lies between a bump and the slice, because the bumps land on the slice's own M9, so the on-die limit is the slice's alone. The package and bump resistance are the chip's, outside the die. The integration notes state it, with the slice's margin at the worst offset.
     - sign-off ir at the worst offset; integration notes
   * - G2
     - minor
     - M7 keeps about 67% of its tracks for signals, not 75%, because a 0.544 um strap needs 0.072 um of spacing to a signal wire; M6 over the macros keeps about 65%.
     - The figures are corrected in the specification. Routing closes with them.
     - sign-off routing (no router violation)
   * - G3
     - minor
     - A 4.32 um M7 pitch puts every second strap of a net half a track off the 0.064 um grid.
     - None: the straps are special wires, and their offset of 2.0 um was already off the track grid in the first full pass, whose routing and DRC passed. The router's and sign-off's checks judge the straps as drawn.
     - sign-off routing and drc
   * - G4
     - minor
     - The grid trials covered four offsets within 40 um by 40 um, half of the distinct offsets, at a step that can leave a load 14 um nearer its bump than at the worst offset.
     - The offset study covers 80 um by 40 um at 10 um steps and is refined at 5 um around its worst point; sign-off runs at the worst offset found.
     - make ir-study; sign-off ir
   * - G5
     - minor
     - The slice's strap positions at its edges are not stated, so abutted slices could put straps of both nets within 1.0 um of each other, and a pad across the boundary may cover no strap of its net.
     - The M9 straps run from 3.16 um to 170.16 um, so abutted slices leave 6.66 um between their outer straps. A pad across the boundary feeds only the straps under it on the slice, as the study models it, which errs on the safe side.
     - integration notes, section Supply
   * - G6
     - minor
     - The specification says that the kit's M5 and M6 have a single wire width, which its width tables contradict.
     - Corrected: clock nets keep the minimum width, because a wider wire on M5 or M6 needs 0.072 um of spacing, and the trunk rule doubles the spacing alone.
     - none needed (text)
