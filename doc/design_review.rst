Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second review of the plan added the cases S1 to S4. The power plan of the re-closed layout (macro
clock gates, the bump assumption and the grid) was reviewed the same way, with the rows P1 to P6 and G1 to G6, and so was the plan of the 1.2 GHz grade
(specification, section 1.2 GHz grade), with the rows F1 to F15, by a reviewer with no part in it. A
second reviewer with no part in it then took the grade's power grid (specification, section Power grid of
the grade, and runs/grid_grade.rst) through the trial DEFs, the grid generator's log and the routing
tracks, with the rows W1 to W8. The changes that the grade's closure made beyond its reviewed plan (the
normalizers' compare, the placement margin, the tree edits and trims, the hold split and the M8 ends) were
reviewed only after they were built, not before building as the requirements ask, by a third reviewer with
no part in them, with the rows C1 to C8. Each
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
   * - F1
     - serious
     - A lane path that no planned change touches fails on the trial tree: the run setup into point_index_high (from capture_su) reads -7.0 ps, placed +28.3 ps, and the plan gave that figure to head_contribution.
     - The plan's table gives each lane path its own figure. On the released outline the run setup keeps +42.4 ps, and the change that registers grid_column, column_next_row and row_start one setup step earlier (13 to 14 of the run's 16 cycles) is held in reserve for a trial tree that puts it under +15 ps.
     - make placed-trial (the exit rule) after the retiming
   * - F2
     - serious
     - The planned fourth normalizer stage keeps the first stage as it is: from the bank's clr_data register across the die through the rounding add, the saturate compare and steps 0 and 1, -6.1 ps on the trial tree.
     - The rounding add and the saturate compare move into tile_bank ahead of clr_data, where the read data has the time, so the first stage holds two division steps like the others and no cycle is added.
     - make placed-trial; bench edges (rounding, saturation, the 255 clamp); make model-compare
   * - F3
     - serious
     - The plan had no power or IR step, while release 1.1 left 0.09 points of margin and the faster clock scales the macro views and the cells by 1.2: about 3.3% against 3%.
     - The grid of the grade is found by trials on release 1.2's layout at the grade's activity (specification, section 1.2 GHz grade, Power grid of the grade).
     - runs/grid_grade.rst; sign-off ir at the worst offset
   * - F4
     - serious
     - The schedule had one plan for both modes, but clk_scan reaches the bank pins about 13 ps after clk_core, and the trial tree already missed the 15 ps tolerance in mode shift (bank_loop 16.5 ps).
     - flow/skew_schedule.tcl plans a mean for each mode (func 263, 204, 172 ps; shift 276, 212, 179 ps at SS, TT and FF, from the trial tree on the released outline), and the clock report takes the mode's plan.
     - make clocks, both modes at SS, TT and FF
   * - F5
     - serious
     - One more stage ahead of bound_line with bound_valid left at three bits opens a window from first_line = 0xfff: the base lands near row 32,760 and the whole scan drops into DROP_Y.
     - The change is held in reserve (bound_line keeps +100.5 ps on the released outline's trial tree); if it is taken, bound_valid grows to four stages with the bound, each cleared by flush, so no bound is used before its line is valid.
     - bench workload (two scans), det_reset and core_reset (an open after a close and after reset)
   * - F6
     - moderate
     - Feeding the rclk gates one trunk stage above the leaves removes one leaf buffer, about 26 ps at SS, not 40.
     - The early group's gates take their clock ahead of the leaf buffer and lose the buffer behind the ICGx4 as well (about 51 ps at SS), and the tree stage trims each pin to its plan. A trial tree with that edit is built before the tree.
     - make placed-trial on a trial tree with the edit; make clocks
   * - F7
     - moderate
     - The exit rule's second bar was not held: make placed-trial reported the trial tree's -8.7 ps and passed, and the trial tree is built without the schedule.
     - make placed-trial fails under +15 ps of trial-tree WNS and under +41 ps of loop slack with the read group's offset; it fails now, as the retiming is not done.
     - make placed-trial
   * - F8
     - moderate
     - The loop's loss from trial tree to sign-off compared the forward-register end on the trial tree (100.7 ps) with the write-data end at SO-3 (86 ps); end for end the loss was 26.1 ps (112.1 to 86).
     - The plan takes 26 ps of loss and the 15 ps tolerance: the forward end must keep +41 ps on the trial tree with the offset.
     - make placed-trial (loop bar)
   * - F9
     - moderate
     - Moving the products behind the head register cites the crossbar's 229 ps, which is its grant path; the products take about 396 ps, and the data leg into stage_data[0] was not timed.
     - Timed on the trial: the products behind the head register would leave -42 to -11 ps on the trial tree, so the lanes read the queue one cycle ahead into a next-head register, which takes the queue read mux (273 to 283 ps) out of the multiply's path.
     - runs/grade_trial.rst; make placed-trial
   * - F10
     - moderate
     - The trial let the floorplan size the die from the 833 ps netlist (175.392 x 125.184 um), not the drop-in outline, so its pins and macros stood elsewhere.
     - flow/outline.tcl and flow/pins.tcl hold release 1.2's outline and every signal pin, the floorplan takes them, and the trial was repeated on them.
     - check-floorplan (outline_fixed, released_pins, in CI)
   * - F11
     - minor
     - The grade has no configuration of its own at 833 ps, and documents still give 1.0 GHz figures (the loop's 970 ps, 4 pixels a core cycle at the input).
     - The grade is the project's configuration: design.json and both SDCs give 833 ps, and the locked 1.0 ns is a longest period. The grade's figures stand in its own section, and the documents name the grade where a figure differs.
     - sign-off sdc and design (target_ns met); CI
   * - F12
     - minor
     - The configuration's spare group was given about 230 registers and 15 + 1 groups; u_cfg has 262 registers outside the beamlet and staging registers, the unit rule selects by prefix alone, and the trial already has 16 groups.
     - The grade's spares stage is to take a unit with excluded prefixes, which gives 17 groups; the stage is changed with the grade's flow work, after the trial.
     - make spares report
   * - F13
     - minor
     - The mask statement let M7 to M9 change with a net on M7, while M8 and M9 carry only the grid, and a spare flip-flop taps a leaf clock net on M5 or M6.
     - Corrected: a metal ECO never changes M8, M9, V7 or V8; a tapped net on M7 adds M7 and V6; an ECO that uses a spare flip-flop changes M1 to M6.
     - none needed (text)
   * - F14
     - minor
     - One register ahead of bound_line could be placed after the minimum, which leaves the -1.4 ps path whole, and bound_product's split was left until after the tree while the exit rule ends before it.
     - The register goes on each lane's head line and flag ahead of the minimum, and bound_product's split is decided with the exit rule.
     - make placed-trial
   * - F15
     - minor
     - The plan gives no hold-buffer estimate for the grade against the release 1.1 target (at most 2,000 and under 2%).
     - The tree stage with repair was run on the trial (runs/grade_trial.rst): 571 hold buffers, 0.42% of the cell area, before routing and its own repair.
     - runs/grade_trial.rst
   * - W1
     - serious
     - The chosen grid's figure was read on a grid with unconnected straps: at M7 every 2.16 um the grid generator leaves out 24 M6 to M7 arrays (PDN-0110), 12 at x = 84.888 um and 12 at 117.288 um, all on VDD, where an M7 edge overlaps the ends of the core M6 straps west of banks 0 and 1 by 8 and 24 nm. The record gave 24 at one place.
     - The grade's dense M7 starts at an offset (79.196 um) that puts each VDD strap there wholly over the M6 ends; no array is left out. The flow's grid stage and make grade-grid fail on any PDN-0110 and remove their output; both were seen to fail with the old M7 pitch (24 arrays).
     - make grade-grid; flow stage pdn; runs/grid_grade.rst, After the review
   * - W2
     - moderate
     - The denser macro grid went on the tables as well as the banks: it gains nothing at the worst node, in the south-east bank, and it takes half the M5 tracks over the tables, where 547 of the 916 um of M5 wire that it displaces lie.
     - The tables keep the released macro grid in a grid of their own. The banks' M5 is 0.216 um wide at the released 2.16 um pitch instead of 0.12 um at 1.08 um, which reads lower and takes 36% of the M5 tracks over the banks instead of 50% (202 um of M5 wire displaced instead of 916).
     - runs/grid_grade.rst, trials v14 and v15
   * - W3
     - serious
     - M7 every 2.16 um over the whole die leaves too little M7 beside the tables: with release 1.2's wires the 10 um bins at x = 30 to 40 um, y = 50 to 80 um ask 119 to 129% of the M7 track that the straps leave free.
     - The dense M7 runs only east of x = 79.2 um, over and between the banks, where the drop is; the west keeps the released 4.32 um pitch, and the worst bin asks 61%, as in release 1.2.
     - scripts/ir_tracks.py --bins; runs/grid_grade.rst, After the review
   * - W4
     - moderate
     - VDD is worst at another offset than VSS: 10.4 um by 33.1 um read 2.777% on VDD with the scaled figures, and none of the 14 offsets of the target lies near it.
     - The grade's IR run covers the worst VDD offset and ten neighbours as well as the 14 offsets of VSS, 25 offsets in all.
     - make grade-ir
   * - W5
     - minor
     - The record held M8 at its limit while the LEF allows a strap under 0.5 um wide at 0.04 um of spacing, which would fill more of the layer.
     - Not taken: the flow's ASAP7 DRC deck asks 1.0 um between M8 edges 1.0 um long or more, whatever their width (M8.S.8), so 2.0 um every 6.0 um for the two nets is the most that M8 can carry. Stated in flow/pdn_grid.tcl.
     - none needed (text)
   * - W6
     - moderate
     - Release 1.2 routes 3,539 um of clock wire on M7, and 1,258 um of it lies on tracks that the M7 straps at 2.16 um take (995 um under the grid that the grade takes), so the tree's wires move and its insertion and skew may change.
     - The grade's first routed run is judged on the clock report as well (insertion, skew and scheduled pins within the plan at SS, TT and FF in both modes), not only on routing and timing.
     - make clocks on the grade's first routed run
   * - W7
     - minor
     - The named grid sets stood in the trial script alone, so the flow could not build the grade's grid, and a change of set would not rerun the grid stage.
     - The sets stand in flow/pdn_grid.tcl, which the flow and the trial script both source; make's GRID_SET picks one (release by default), and it and any strap size given in the environment enter every stage's input sum. On the grade's floorplan make pdn GRID_SET=grade builds the grid with no array left out, and fails with M7 every 2.16 um over the whole die (24 arrays).
     - make pdn GRID_SET=grade; make grade-grid
   * - W8
     - minor
     - The plan quoted the write-port hold-cell count and the configuration's slack from the first trial, not from the trial repeated on the released outline.
     - Corrected to the repeated trial: 195 to 305 hold cells for 20 ps of late wclk, and +111.3 ps for the pixel_count increment.
     - none needed (text)
   * - C1
     - minor
     - The plan (row F2) moved the rounding add and the saturate compare into tile_bank. As built (c140cd3) only the add moved, and clr_data carries 66 bits a bank. Rows 1 and 2 of runs/grade_retiming.rst, which held the compare in the bank, were built from sources that were never committed, although the record says that every step ran on its committed sources. The commit message gives the drain +40.5 ps on the trial tree, a figure that no record holds. The specification gives the drain's gain from row 2 (+21.8 ps), and for the clr_data leg it keeps the plan's +147 ps, which was timed before the add stood in that leg.
     - Open: the record marks rows 1 and 2 as built from uncommitted sources and gives row 4's slack by unit, and the specification gives the leg as built. On the routed layout of run D the leg through the add keeps +86.1 ps at SS and the normalizers' first stage +35.6 ps. The function is answered, since the compare reads the rounded sum from the register and the bench and the model agree.
     - make bench-periods (32 of 32 runs at every step); bench edges (rounding, saturation, the 255 clamp); make model-compare (rows 3 and 5)
   * - C2
     - minor
     - Setup repair at placement aims at +40 ps with ideal clocks, and the record gives its cost as 55 um2 (9,299.9 to 9,354.9 um2 placed). 9,299.9 um2 is the placed area of row 0, which has release 1.2's normalizers, and the fourth normalizer stage alone is planned at about 210 um2, so the figure is not the margin's cost. The repair of run D's placement resized 14,850 cells, 12,926 of them by threshold voltage, and the leakage that this moves enters the grade's IR figure, which kept 0.168 points of margin on release 1.2's layout. The exit rule in the specification still says that placement aims at +10 ps.
     - Open: the margin's cost in area, SLVT share and leakage is read from one RTL placed at 0 ps and at +40 ps, and the exit rule states the aim of +40 ps. The trial tree's bar is answered by row 5 of runs/grade_retiming.rst (+35.8 ps against +15 ps).
     - runs/grade_retiming.rst (row 5); make check-shares (SLVT 14.1% of the cells on run D, limit 32%)
   * - C3
     - moderate
     - The trim list now starts with BUFx2, BUFx3 and BUFx4 in RVT, against the rule that clock cells are SLVT (specification, section Clock structure and skew schedule), and a trial trim is kept by its arrival at SS alone, with no slew check. On a macro clock pin of 25 fF at SS a BUFx2 in RVT gives about 195 ps of rise transition and 110 ps of delay by the library's tables, close to the macro view's 227 ps limit of row P1, and ahead of a bank's 32 forward registers (about 15 fF of clock pins and their wire) about 150 ps. An RVT trim also scales from SS to FF unlike the SLVT tree around it, so a pin trimmed to its plan at SS can stand off it at FF. The specification names the range as BUFx2 to BUFx16f without the threshold voltage.
     - A trial trim that is not SLVT is refused when a pin that it drives breaks its slew limit at SS: the pin's own max_transition in the slow Liberty, else the library's default (227 ps at a macro clock pin, 320 ps at a register), or a clock-path limit of the constraints where that is lower (flow/clock_slew.tcl). The refusal is the setting TRIM_SLEW_CHECK, off for bia_slice, because a refused trial changes which trials are timed after it and so the layout. Release 2.0's layout holds no RVT trim: the tree stage put in BUFx6f to BUFx16f in SLVT and the eco stage BUFx8 to BUFx16f. make check-trims fails on any clock trim of the final layout that is not SLVT and breaks the limit of a pin that it drives at SS in either mode, and the specification names the cells. Open: the kit's SLVT BUFx2 and BUFx3 are not in the trim list.
     - make check-trims on release 2.0's layout rebuilt at 9c12d5c (19 trims, all SLVT, PASS); make check-trims-selftest; sign-off clocks (clock slew), not yet run on the grade (runs/review_flow.rst)
   * - C4
     - moderate
     - The tree stage reads the mean of the other clk_core sinks once, before its passes, while each raised gate loads the net above it and moves every sink on that net, and it stops after three passes even when the third still moved a gate. A level moves a group by 25 to 30 ps, five or six times the 5 ps at which a gate climbs, so a climb can overshoot. In run D's tree stage bank 0's loop group moved from -0.4 to +10.1 ps and bank 2's write group from +2.1 to +17.2 ps between passes without being raised. The passes left the write groups of banks 2 and 3 17.2 and 18.1 ps late, the third pass raised bank 0's loop gate with nothing read after it, and after the trims five rclk pins stood 16.3 to 20.5 ps early, all by the stage's own estimate and outside the 15 ps tolerance.
     - Answered on run D by the routed layout and the eco stage's trims of seven rclk pins. Every group lands within 11.4 ps of its plan at SS, TT and FF in both modes, and the 12,622 unscheduled clk_core sinks stay within 51.9 ps of each other at SS (limit 80). The tree stage now reports every group's deviation from its plan after the trims (reports/cts.txt) and names each group outside the tolerance, so that a miss shows before routing. With TREE_MEAN_REREAD=1 it reads the mean again after every raise and repeats its passes until no gate moves, and it fails when the last pass that TREE_RAISE_PASSES allows still moves one. bia_slice keeps one reading and three passes, which built release 2.0, and its log warns when the third pass still moves a gate.
     - make clocks on run D; the tree stage's report on release 2.0's layout rebuilt at 9c12d5c (5 of 24 groups outside, the rclk pins that the eco stage trims); the reread, run only in part (runs/review_flow.rst)
   * - C5
     - moderate
     - With hold repaired only to -0.001 ps on the global routes, the 5 ps margin that correlates the flow with sign-off (runs/hold_census.rst) rests on the eco stage alone. In run D the route stage left shift FF at +0.3 ps, and the eco stage put in 668 of the 1,689 hold buffers on the routed database, repaired against the route stage's extraction and placed with every older cell locked, and then routed their nets again. Nothing in the flow fails when the eco's hold, read after that routing, falls under the margin, and sign-off's slack check has not been run on the grade, so an end padded to 5 ps that the routing moves by a few ps could pass the flow and miss at sign-off. The documents say 0 ps, and flow/eco.tcl still describes the route stage as the one that pads.
     - Answered on run D, whose eco stage reads +7.9 ps at FF in both modes on its own extraction, 2.9 ps over the margin, with the hold buffers at 1.10% of the cell area. The eco stage now reads hold in every scene after its own routing and extraction and fails under the margin in either mode, removing its database, DEF, netlist and SPEF. flow/settings.tcl, flow/eco.tcl and runs/grade_route.rst give the route stage's setting of -0.001 ps. Open: sign-off's slack check on the grade's routed layout.
     - eco stage report on release 2.0's layout rebuilt at 9c12d5c (PASS in all four scenes, +7.9 ps at FF); make clock-eco-selftest; make check-shares; sign-off slack, not yet run on the grade (runs/review_flow.rst)
   * - C6
     - moderate
     - The cut ends M8 at x = 170.752 um (VDD) and 168.592 um (VSS) and removes the 20 V7 arrays of the easternmost M7 strap of each net, at x = 170.996 um (VDD) and 169.916 um (VSS). Both straps lie over banks 3 and 7 (x = 163.12 to 171.48 um), and bank 7 holds the worst VSS node, so their current now reaches M8 through the banks' M6 straps and V6 arrays and the M7 strap of the same net 2.16 um to the west. Every IR figure of the grade (runs/grid_grade.rst) was read on release 1.2's layout without the cut, the commit names routing and timing alone, and the specification's section Power grid of the grade does not mention the M8 ends.
     - Open: make ir-final is run on the grade's routed layout, which carries the cut, and recorded at its 34 offsets, with sign-off's own ir check at the locked figures beside it, and the cut's cost is read at the worst VSS offset (50 um by 33.1 um) with and without the cut. The specification gives the M8 ends. The cut itself answers a drop-in case, since the abstract leaves the space above M7 to the chip outside the M8 and M9 pins, and longer M8 straps would put new supply shapes there.
     - make ir-final on the grade's routed layout with the cut, all 34 offsets within 3% (worst 2.906% on VSS at 50 x 33.1 um, runs/signoff_2.0.rst); flow stage pdn (every shape of VDD and VSS connected); make handoff (lef_supply)
   * - C7
     - minor
     - The cut removes every via east of the end that has M8 among its layers, the V8 arrays included, and no check fails when one goes. Today the last M9 strap of each net (x = 169.16 um for VDD, 166.16 um for VSS) keeps its V8 arrays, whose M8 enclosure ends at 170.149 and 167.149 um, 0.60 and 1.44 um inside the cut, so the 20 arrays removed for each net are V7 arrays, and the VDD end stops 28 nm over the M7 strap at 170.996 um without a via, which is legal. An end set inside an M9 strap would take that strap's V8 arrays, which the bumps feed, and only the connectivity check would notice a strap left with no join at all.
     - The cut removes V7 arrays alone, and the grid stage fails and leaves no output when a V8 array reaches past an M8 end. On bia_slice the 20 arrays removed a net are V7 arrays, and the grid stage's DEF is the same as before. The ends are the grid set's GRID_M8_VDD_END and GRID_M8_VSS_END (170.752 and 168.592 um), which a block of another outline sets in the environment. The specification gives the ends and the rule. Open: sign-off's DRC, which checks a sample of windows, has not been run on the grade, and its sample should hold the east ends of the M8 straps.
     - flow stage pdn (20 straps trimmed and 20 V7 arrays removed a net, every shape connected, the grid DEF unchanged); make pdn-cut-selftest; the router's check (no violation); sign-off drc, not yet run on the grade (runs/review_flow.rst)
   * - C8
     - minor
     - runs/grade_route.rst says that the eco stage trimmed the rclk pins of banks 4 to 7 to within 2 ps of the plan. The eco stage's report trims banks 0 to 3 and 5 to 7, leaves bank 4 untrimmed, and ends banks 6 and 7 3.7 and 3.6 ps early. The record's row for the other clk_core sinks (12,495 sinks, mean 260.6 ps, skew 38.4 ps) differs from make clocks on the same layout (mean 262.3 ps over 12,894 sinks, skew 51.9 ps among the 12,622 unscheduled ones at SS). The record and commit 94e8354 say that every group is within 10 ps in both modes, while bank_loop reads 11.4 ps in mode shift at SS. The specification puts the loop group's 16 ps at the second routed run, which was run C, the third.
     - Open: the record and the specification are corrected to the eco stage's report and to make clocks of run D. None of these figures changes a verdict, since each stays within its limit.
     - none needed (text); make clocks on run D

Review of the one-lane derivative
---------------------------------

The plan of the one-lane derivative (specification, section One-lane derivative) was reviewed by one
reviewer with no part in it, who read the requirements and that section, with the rest of the
specification and the interface specification for context, worked cases by hand and ran nothing. Rows D1
to D4 were found by an earlier review of the same plan and are answered in the specification, and rows E1
to E6 are new. The specification took the fixes of E1 to E5 before the RTL change was built. The hand checks of the pin counts and edges (the 158 west pins span about 19 um and the 148
east pins about 30 um of the 34.8 um middle band), the size and outline (about 17,100 um2, 154.6 x
110.4 um), the channel widths, the port budgets at 1.0 ns, the one-lane throughput budget with the drain,
the legal range and the power density for IR (each bank keeps its 3 mW, and its ports run in at most
about 56% of the cycles instead of 97%) found no fault. Tests and runs not yet made are marked as planned. Row E7 was found after the
review by the bench. Rows F1 to F5 are the open points of the derivative's first full pass (run 14), each
with its test or run. This table's rows F1 to F5 are not the grade's rows of the same names above.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - The configuration must hold 16 x LANES beamlets and decode all five beamlet address bits. With bit 7 dropped, a write to a register of beamlet 20 reaches beamlet 4.
     - The configuration holds 16 beamlets and decodes bits 7:3. An access to a register of beamlet 16 to 31 is accepted and completes, changes no register and reads 0. It never reaches beamlet b - 16.
     - bench runs config_high and ring of the derivative, pass: writes to beamlets 16 to 31 leave 0 to 15 unchanged (beamlet 4 read after a write to 20) and read 0. Both failed on the RTL before d7fa87c. the two-lane netlist of that commit was proved equivalent to release 2.0's RTL (runs/one_lane_rtl.rst)
   * - D2
     - serious
     - A dropped beat with det_last (beamlet 20) must still end the scan.
     - det_last on a dropped beat ends the scan as on any popped beat. Runs already popped finish, every live row retires and drains, and the window opens again for the next scan.
     - bench run last_dropped of the derivative, pass: det_last on beamlet 20 ends the scan and the next scan runs on its rows. drop_beat, pass, also ends five scans on a dropped beat with det_last
   * - D3
     - minor
     - The plan gave hold buffers under 2% of the standard-cell area as the target, while the requirements ask under 8%.
     - The target is under 8%. The 2% of releases 1.1 to 2.0 stays an aim.
     - make check-shares (planned)
   * - D4
     - minor
     - STATUS.dropped is also set by footprint drops at the window's edges in normal operation, so it cannot tell the host that whole beats were lost.
     - The specification states it, and the host reads DROP_BEAT.
     - bench runs of the derivative, pass: drop_beat counts one beat for each of beamlets 16 to 31 in DROP_BEAT, and workload reads DROP_BEAT 0 at its end
   * - E1
     - moderate
     - The grade's grid set puts the dense M7 east of x = 79.2 um, at the offset 79.196 um that places each VDD strap wholly over the ends of the core M6 straps west of banks 0 and 1 on release 2.0's outline (row W1). On a die about 154.6 um wide, with the 84.5 um bank rows flush east, banks 0 and 4 start near x = 67.9 um and lie under the released 4.32 um M7. The rows also move about 19.1 um west, which leaves 1.78 um over a multiple of the 2.16 um pitch, so at a moved start the M7 edges meet the M6 ends again as in W1 and the grid stage fails on the arrays left out.
     - The derivative's section gives its own rule: the dense M7 starts at the west edge of banks 0 and 4, aligned so that each VDD strap lies wholly over the M6 ends west of banks 0 and 1, and the M8 straps end at the last M7 strap inside the outline. The grid stage finds both from the placed macros, and the floorplan's record gives the figures.
     - flow stage pdn on the derivative's floorplan, with no array left out (planned); sign-off ir at the worst offset (planned)
   * - E2
     - moderate
     - At LANES = 1 a scan can pop beats and issue no run, which release 2.0 cannot. Case: line_step 4, D 4, ORIGIN_MIN 0, and a scan of one beat of beamlet 20 on line 10 with det_last. The window opens with B0 = 36, but top, the highest yhi of the scan's runs, does not exist. The specification then gives neither the rows that leave (none, or the pair 36 and 37 as 8 beats) nor the window's close, which waits for the last pair to be cleared. If it waits, the next scan's window never opens and det_ready stays low once the FIFO fills. rst_det_n ending such a scan is the same case.
     - A scan without a run opens no window and sends no row, on one line or on several, and the next scan opens as usual. The specification states it, and the reference model sends no row for such a scan.
     - bench run last_dropped of the derivative, pass: a scan of one beat of beamlet 20 with det_last and a scan of dropped beats alone on two lines, each followed by a normal scan, with the counters checked. No run ends such a scan with rst_det_n
   * - E3
     - minor
     - The derivative takes bank_read early from release 2.0, whose 833 ps loop needed it. At 1.0 ns the loop's forward end kept +100.7 ps on the trial tree at the mean (section Clock structure and skew schedule) against the bar of +41 ps, and that section plans no early group, because none is needed and an offset only adds hold exposure at FF. The early group also brings the grade's gate climbing, which left five rclk pins 16.3 to 20.5 ps early by the stage's own estimate (row C4).
     - Every group is planned at the mean, unless the derivative's trial tree leaves the forward end under +41 ps. The read group is then planned early by the shortfall, with that reason.
     - the derivative's trial tree and make clocks on its layout (planned)
   * - E4
     - minor
     - The workload gives origin_y = b mod 4, so ORIGIN_MIN is 0 with D = 4, and it does not give its first line. From line 0, origin_y_min + v x line_step - D = -4, which breaks the interface's rule for the first line of a scan (row S4), so the throughput would be measured on a configuration under which the slice need not compute correct images.
     - Each scan of the workload starts at line 1 or later (0 + 1 x 4 - 4 = 0), and the specification states it.
     - bench run workload of the derivative, pass: two scans from line 1, pixels_per_cycle 0.977
   * - E5
     - minor
     - The derivative's table sets STATUS.dropped "in the cycle after the counter's step". With DROP_BEAT saturated at 0xFFFF, or with a write to DROP_BEAT in the cycle of the drop of a beat of beamlet 20, the counter takes no step, so read literally the flag stays clear, while the interface sets it in both cases.
     - The flag is set in the cycle after the drop, whether or not DROP_BEAT steps, as the interface states.
     - bench run drop_beat of the derivative, pass: a beat of beamlet 20 dropped in the cycle of a write to DROP_BEAT (offset 180) sets STATUS.dropped and leaves DROP_BEAT at 0, and the variant counter_clear_loses fails there. No bench run saturates DROP_BEAT, and the unit bench of cfg_regs checks the flag with the counter at 0xFFFF (make unit, pass)
   * - E6
     - minor
     - The plan names no test for the unmapped table of lane 1, whose hazard is that of D1. With address bit 9 dropped, writes of A to 0x8000, B to 0x8200 and C to 0x8001 leave lane 0's word 0 as {C, B} instead of {C, A}, since the write to 0x8200 lands in lane 0's staging register, and a read of 0x8200 returns lane 0's word 0 instead of 0.
     - The specification stands (unmapped, accepted, ignored, read 0), and the bench checks it.
     - bench run config_high of the derivative, pass: the write sequence above on every table word that its scan reads, lane 0's words read back as {C, A} and lane 1's as 0. Of 0x8200 to 0x83FF only those words, 0x8200 and 0x83FF are read
   * - E7
     - moderate
     - Found by the derivative's bench run dropped_lines after the review. The specification took v_first and v_last from every popped beat, dropped ones included, while the RTL's drain learns a scan's lines only from beats steered to a lane. With dropped beats alone on line 5 and runs from line 7, the specification sent rows 16 to 23 and the RTL started at pair 24. With dropped beats alone on the last line 13 and runs reaching row 44, the specification sent pair (46, 47) and the RTL stopped at pair 44. Both models followed the specification, so the run failed.
     - The specification follows the RTL: a beat dropped for its beamlet number carries no pixels and moves neither the window's base nor its retire bound, so the lines of a scan are those of its steered beats, as row E2 already has it for a scan of dropped beats alone. Rows that no run can reach are not sent. At LANES = 2 no beat is dropped for its beamlet number, so nothing changes there.
     - bench run dropped_lines of the derivative, pass with both models following the specification. It fails on a copy of the scoreboard with the old rule, and the unit case test_dropped_lines_move_neither_base_nor_bound fails on the old Python model
   * - F1
     - minor
     - Found by sign-off's mutants check after the review. Mutant 99 (rtl/unpacker.sv line 94, push inverted in the head's load of the beat queue) survived every run of the derivative's bench, and the unit bench of the unpacker alone caught it. It changes an output only when the lane takes the queue's only beat in the core cycle that a new steered beat is pushed. The head then keeps the beat just taken, the lane runs it twice and the new beat is lost. No run placed that cycle, because at clk_det 4.004 ns two beats cross 4n or 4n + 1 core cycles apart, and the take falls 31 cycles after the push of the beat ahead of it.
     - No change to the design or the specification. The run dropped_lines ends with 22 scans that sweep the arrival of a steered beat over the 16 pixels of the run before the take and the three cycles of the FIFO's crossing on either side, with one low phase of clk_det lengthened to reach every core cycle. make bench-one-lane-mutant99 requires the run to fail on a copy of rtl/ with the mutant.
     - bench run dropped_lines of the derivative, pass in both simulators, with the take meeting the push in the scan at offset 31. It fails on mutant 99 at that scan (fs mismatch at row 13 column 1), and sign-off's mutants check counts the mutant caught, 15 of 20 in control logic against the bar of 14. make unit-unpacker-mutant still catches it (runs/one_lane_bench.rst)
   * - F2
     - minor
     - make check-trims judged the slew of clock trims only, and on the derivative's layout, which has none, it failed with nothing to judge. A check that finds nothing must say so rather than pass or fail on the layout's merit.
     - The check reads the tree stage's log, the eco stage's report and the final DEF. When all three parse and hold no trim it prints NOT APPLICABLE with those sources and exits 0. A missing or cut-short source, a trim in the DEF that the sources do not name, or a named trim that the DEF lacks fails, as does a trim that is not SLVT over its pins' slew limit.
     - make check-trims DESIGN=bia_slice_one_lane prints NOT APPLICABLE on run 14's layout. make check-trims-selftest fails it on a log cut before its slack report, a DEF with a buffer renamed trim_0_99, a log naming trim_0_98 and an RVT BUFx2 inserted ahead of bank 0's rclk under a 20 ps limit, on the derivative, and on the same cases and an RVT loop trim on release 2.0's layout, where the check passes 19 SLVT trims (runs/one_lane_pass1.rst, section Cell counts and trims)
   * - F3
     - minor
     - The RTL freeze gave 34,468 synthesized cells and SO-7's figure synth_cells 34,459, with no definition of either.
     - Synthesis counts every instance, the nine macros included. Sign-off counts standard cells, nine fewer, as for release 2.0 (50,992 against 50,982 with ten macros). Sign-off's size item also prints 34,441, its count without the 16 buffers and two tie cells. The specification, the README and the release notes use the standard-cell count, synth_cells.
     - build/bia_slice_one_lane/synth/results.rpt against SO-7's figures and the netlist's nine macro instances (runs/one_lane_pass1.rst, section Cell counts and trims)
   * - F4
     - moderate
     - The IR study moved by up to 0.8 points between offsets 5 um apart, and the offsets between its 40 samples were not run, so the worst offset could lie between them.
     - make ir-study adds 16 offsets 2.5 um around the two worst samples (65 and 25 um by 30 um). The worst offset found becomes the bump file's, and the drop between samples is bounded by the worst sample plus the largest step between neighbouring samples.
     - make ir-study DESIGN=bia_slice_one_lane, 56 offsets, all pass: worst 1.765% (VSS) at 25 x 32.5 um, largest step 0.84 points, bound 2.61% against 3% (runs/one_lane_pass1.rst, section Offsets between the samples); the whole sign-off of release 3.0 at that offset
   * - F5
     - minor
     - The derivative had no record of its worst paths, and sign-off's reports keep five paths a group, with every bounded crossing in the one group path delay.
     - runs/worst_paths_one_lane.rst gives setup in func at SS, hold at FF in both modes, setup in shift at SS and the worst path of each bounded clock pair, reset and static scan output, with what limits each and what a faster grade would change first. make crossing-paths finds the worst path of each bound in the open timer and fails on a bound without a path.
     - make worst-paths on SO-7 and make crossing-paths on run 14's netlist and parasitics: setup +39.5 ps in the lane's ramp weight, hold +8.8 ps on scan steps, the worst crossing clk_det into clk_core +399.3 ps (sign-off); make crossing-paths-selftest fails on a pair without a path and on a clock that does not exist

Review of the derivative's power recovery
-----------------------------------------

The power recovery plan of the derivative (specification, section Power recovery) was reviewed by one
reviewer with no part in it, who read the requirements, that section and the RTL of the bank, the
crossbar and the unpacker, and worked operation sequences through them. The bank access skip held in
every sequence worked (runs of hits, the other half, a run ending on a clear, a clear then an update, a
one-cycle gap, saturation, a reset in mid-run), and the expected saving and the compare's timing were
confirmed from the census. Rows P1 to P5 are the faults found, each fixed in the plan before the RTL
change was built. Rows P6 and P7 were found while building it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - serious
     - Gating the crossbar's stages by their own valid: after one grant to bank 3 and none after it, stage 1's gate stays shut from the next cycle, so stage_valid[1][3] is never clocked back to 0 and bank 3 repeats the update in every cycle, a forward hit each time with the sum growing, and land_last sticks so that the drain counts the landing again. One gate for all eight banks would be open in about 98% of the cycles and save nothing.
     - The valid, clear and last registers stay on the free clock. The data registers get a gate for each bank in each stage (16 gates), enabled by the valid that enters that stage for that bank, with the reset and scan_en. The bank's compare stays qualified by next_update.
     - make unit-xbar (tb/bank_xbar_tb.sv, LANES = 1 and 2, eight banks behind the crossbar): an isolated update and an isolated clear reach their bank exactly once at the two-stage latency, and the bank's macro writes once. It fails on copies with a data gate opened by its stage's own valid and with the valid register behind the gate. The locked bench passes on the gated crossbar in both simulators
   * - P2
     - serious
     - Gating the unpacker by queue and beat activity: on rst_det_n with the FIFO and queues empty there is no pop, so scan_end is not clocked, the live rows never drain and the next scan's beats carry the old tag. trk_push, trk_end and cnt_drop_beat need a clock in the cycle after their event to return to 0, so after one dropped beat DROP_BEAT would step in every idle cycle.
     - Only the head and tail data registers (308 of 327) are gated, each by its own load condition. The pulse and scan-state registers stay on the free clock.
     - The locked bench's runs det_reset, drop_beat, last_dropped and dropped_lines at LANES = 1 on the gated unpacker, 12 of 12 in both simulators; make unit-unpacker on the ungated unpacker (LOW_POWER = 0)
   * - P3
     - minor
     - "Cells on paths with slack go from SLVT to LVT or RVT" selects the clock network, since every clock gate's enable has hundreds of ps of slack. An LVT ICGx4 ahead of a macro clock pin raises insertion towards 350 ps, moves the bank groups off their 15 ps and slows the pin's slew.
     - The swap (flow/vt_swap.tcl) takes data cells only: no cell with a pin on a clock network of either mode, so no buffer, gate, multiplexer, trim or register. Every path through a swapped cell keeps 20 ps of setup at SS, above the schedule's tolerance of 15 ps.
     - make check-vt-swap reads every master that changed from the eco stage's DEF to the final DEF and fails on one that the swap's report omits or that has a pin on a clock net; its selftest fails on a listed clock buffer of clk_ring, a clk_scan buffer and a register. make clocks and make check-trims on the swapped layout
   * - P4
     - minor
     - The clock tree and threshold measures are flow changes, and the flow's scripts serve both levels, so an RTL parameter alone does not keep main's two-lane build byte-identical with release 2.0.
     - Each flow change is a setting of the derivative's level (VT_SWAP, TREE_ROOT_SIZED), off for bia_slice, whose commands stay release 2.0's.
     - make final of bia_slice in a clean clone of commit 0e746a2, which has both settings and the RTL change, gave release 2.0's final DEF (SHA-256 005d7ee5...) in 6 min 49 s, with release 2.0's synthesized netlist (SHA-256 34c4b9e6...)
   * - P5
     - minor
     - The plan claimed that the skip changes no port's cycle but checked only pixels per cycle of at least 0.967, so a run 1% slower would pass and lower power_mw by about 0.36 mW without saving energy.
     - The workload's figures must equal release 3.0's exactly, bench_cycles 9,798 and the steady window 15,958.5 to 20,150.5 ns, as goals, with energy per pixel recorded.
     - Sign-off's goals on the derivative's configuration
   * - P6
     - minor
     - Found while building the skip. An update whose write is left out during reset is never written, because the update behind it never merges; the sweep clears the word, but the rule that the next update writes the sum of both would not hold.
     - The write is kept while rst_core is high.
     - make unit-bank checks the enables in reset cycles without an operation; the bank's formal arguments (make formal-arguments) still build and pass
   * - P7
     - minor
     - Found while building the head's gate. Mutant 99 of the unpacker (push inverted in the head's load) becomes a coarser fault at LOW_POWER = 1, because the head's gate keeps the push term: no push reaches an empty head, and the derivative's run dropped_lines fails in its first scan rather than at the take that meets a push. The subtle form is then exercised only at LOW_POWER = 0.
     - None in the design. make unit-unpacker-mutant keeps the subtle form at LOW_POWER = 0, and make bench-one-lane-mutant99 requires the derivative's failure.
     - make unit-unpacker-mutant and make bench-one-lane-mutant99, both in CI
