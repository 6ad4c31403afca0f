# Dunlin-BIA slice

bia_slice is one slice of the beamlet image assembler of a multi-beam inspection image processor: 32
beamlets, two warp lanes, ten SRAM macros and about 57,000 placed cells in ASAP7. Releases 2.0 and 2.1 run
its core clock at 1.2 GHz (833 ps); releases 1.0 to 1.2 run it at 1.0 GHz. Its one-lane derivative,
bia_slice_one_lane, serves 16 beamlets at 1.0 GHz: release 3.0, release 3.1, which draws 18% less power on
the same outline, pins and ports, and releases 3.2 and 3.3. Releases 2.1 and 3.2 mend three defects of
the RTL that both levels build and the hand-off constraints' clock period, and release 3.3 mends a
defect that only the derivative can show. Releases 2.1 and 3.3 are the current releases.
It takes 16-pixel raster runs from the detector readout, places every pixel in a 64 x 32 pixel mosaic
window with sub-pixel accuracy through each beamlet's distortion grid, splats it into eight tile banks,
and sends finished mosaic rows to the frame-store writer. The RTL, testbench, constraints, layout flow
and sign-off configuration in this repository take it from SystemVerilog to GDS and to the views that
chip integration takes.

![Routed layout of release 2.1: tables at the west, banks north and south in pin-to-pin pairs](doc/images/layout.png)

## Releases and what main holds

| Release | Commit | What it is | Figures |
|---|---|---|---|
| 3.3 | abd0787 | release 3.2 with the scan end of a scan of dropped beats alone mended, laid out anew on release 3.2's outline, pins and bumps | SO-15 at 24ae8ab on run 22's layout |
| 3.2 | 16781cc | release 3.1 with the three RTL defects mended and the hand-off period as a number, laid out anew on release 3.1's outline, pins and bumps | SO-14 at acfe000 on run 21's layout |
| 2.1 | 16781cc | release 2.0 with the same mends, laid out anew on release 2.0's outline, pins and bumps | SO-13 at acfe000 on run 20's layout |
| 3.1 | 4a32962 | the derivative at lower power: bank access skip, gates on the crossbar's and unpacker's data registers, tree roots by load and a threshold swap, on release 3.0's outline, pins and bumps | SO-9 at 8fb612b on run 19's layout |
| 3.0 | 9d85e6a | bia_slice_one_lane, the one-lane derivative at 1.0 GHz for a chip of eight slices, on its locked outline, with its hand-off views | SO-8 at f27a714 on run 14's layout |
| 2.0 | b20e509 | the 1.2 GHz grade: release 1.2's function, outline, pins, ports, register map and bumps, retimed and laid out anew at 833 ps | SO-6 at 4d13bf8, run 12 |
| 1.2 | 7559243 | STATUS bit 3, `dropped`, as a metal-only ECO on release 1.1's routed database (16 spares, 37 nets on M1 to M6) | SO-5 at 5c91f3e, run 9 |
| 1.1 | 3c17bfc | hold and area recovery of release 1.0 (1,408 hold buffers instead of 7,124) | SO-4 at d12b587, run 8 |
| 1.0 | 361d484 | the first release | SO-3 at 5b635b1, run 6 |

Each release is built from its own release commit in a clean clone (doc/integration.rst, Building a
release); runs/release.rst records those builds. Main holds releases 2.1 and 3.3: its RTL, bench,
constraints and flow build the 2.1 layout (`make final`, final DEF SHA-256 713d9c35...) and the 3.3 layout
(`make final DESIGN=bia_slice_one_lane`, dbc1bd99...), and `make signoff` judges the level that `DESIGN`
names. `make release-def`, one of the project's own checks, holds each level's final DEF to its release's
checksum in releases/2.1 and releases/3.3, and `make equivalence-release` proves the level's synthesized
netlist equal to its release's RTL (releases/2.1/commit and releases/3.3/commit). Release 3.3's mend
leaves bia_slice's synthesized netlist byte-identical with release 2.1's, so the two-lane layout stays
release 2.1's. Releases 3.2, 3.1 and 2.0 no longer build from main, whose RTL differs from theirs; they
build from their release commits 16781cc, 4a32962 and b20e509, where a clean clone gave their final DEFs
again (93f9d356..., 0b1af80c... and 005d7ee5..., runs/release.rst). Releases 3.0, 1.2, 1.1 and 1.0
build from their release commits as before. Release 1.2's metal-only ECO, whose scripts and patches stay
in eco/ outside the build and CI, runs at its release commit 7559243; the layouts of releases 2.1 and 3.3
need no ECO script or metal change, since the flow built them from the RTL unchanged. doc/release.rst
gives each release's changes, figures and limitations.

## Release 3.3, scan numbers that no longer wrap

In release 3.2 a scan whose beats were all dropped for their beamlet number (beamlets 16 to 31 of the
derivative) still stepped the drain's three-bit scan count at its det_last. After seven such scans
behind a scan that was still draining, the next scan took that scan's number and every row of it was
lost (runs/scan_numbers.rst). The unpacker now reports a scan's end to the drain only when the scan has
steered a beat, so each scan that the drain counts holds a run that waits for its window, at most three a
lane, and the eight scan numbers never wrap. The defect bench's run dropped_scans sends 7, 8, 15 and 23
such scans between two scans on both levels; it fails on release 3.2's RTL and passes on main, and its
defect, put back by tests/cases/defects/dropped_scans.patch, is a fault of the derivative's sign-off
configuration and of `make bench-defects-faults`. A simulation assertion in the drain fails where its
scan numbers would wrap.

Ports, register map, clocks, outline, signal pins, straps and bumps are release 3.2's, the LEF is
byte-identical with release 3.2's, and the workload's cycles are unchanged. The derivative was laid out
anew by release 3.2's flow (run 22), and the whole sign-off run SO-15 with --record ended SIGNOFF PASS
with 29 checks (runs/signoff_excerpt_one_lane_3.3.txt). The project's own checks pass on its layout (9
passed, check-trims not applicable). At LANES = 2 no beat is dropped for its beamlet number, and
synthesis of bia_slice gives a netlist byte-identical with release 2.1's; `make equivalence-release`
proves it equal to release 2.1's RTL, and `make final` gives release 2.1's final DEF.

![Routed layout of release 3.3: the table at the north-west beside the lane, banks north and south in pin-to-pin pairs](doc/images/layout_one_lane.png)

Figures come from run 22, SO-15 at commit 24ae8ab, and the project's checks on the same layout.

| Target | Limit or goal | Release 3.3 | Status |
|---|---|---|---|
| Sustained workload (bench, goals) | at least 0.8 pixels a cycle; cycles and window of 3.1 | 0.977, 9,798 cycles, 15,958.5 to 20,150.5 ns | met |
| Core clock | 1.0 ns | 1.0 ns | met |
| Setup and hold, SS, TT and FF, both modes (slack) | slack at least 0 | setup +24.0 ps (func SS), hold +8.8 ps (FF) | met |
| Flat timing, clock gates opened (make flat-timing) | slack at least 0 | setup +20.2 ps (func SS), hold +9.1 ps (FF) | met |
| Power on the workload, TT (power, goal) | at most 54.6 mW | 49.86 mW, 51.0 pJ a pixel | met |
| Leakage at SS (make leakage-ss) | not above 3.0's 1.79 mW | 1.55 mW | met |
| Insertion delay, every sink (make clocks) | at most 350 ps | 265.4 ps (clk_scan, shift SS) | met |
| Skew among unscheduled sinks (make clocks) | at most 80 ps | 27.6 ps (clk_scan, shift SS) | met |
| Scheduled sinks against plan (make clocks) | within 15 ps | 14.8 ps (bank_read, func SS) | met |
| Hold buffers, SLVT share (check-shares) | hold buffers under 2% of cell area; SLVT at most 32% | 827, 0.80%; 4.0% | met |
| Static IR drop per rail at the bump file's offset (ir) | at most 3% | 1.325% (VSS) | met |
| Outline, pins, straps, bumps (make handoff) | release 3.0's abstract | equal | met |
| Cells (size) | about 40,000 synthesized (estimate) | 35,235 synthesized, 38,858 placed | 12% under the estimate |
| Coverage, mutants | 90% lines and branches; 85% all, 70% control | 99.4%, 98.1%; 29 of 30, 16 of 20 | met |
| Faults (wrong rules of STATUS.dropped, bank skip, the four defects) | each caught | 17 of 17 | met |
| Sign-off | SIGNOFF PASS | SO-15: SIGNOFF PASS, 29 checks, goals 9 of 9 | met |

Open in release 3.3, as weaknesses:
- The bound that keeps the drain's scan numbers apart (at most three waiting runs a lane) is argued in
  runs/scan_numbers.rst and asserted in every simulation, not proved formally.
- The scheduled bank_read sinks are 14.8 ps from their plan at SS in mode func, 0.2 ps inside the
  tolerance of 15 ps.
- dropped_scans ran with one seed and not on a netlist, and, as every run of the defect bench, in
  sign-off's extra bench and faults rather than in its bench check.
- The survivors of sign-off's draw are those of release 3.2 under the same numbers (3, 92, 103, 107 and
  108), argued and not proved.
- The IR studies over all bump offsets and the shift-mode power were not repeated on run 22; sign-off's
  ir check passed at the bump file's offset.
- The weaknesses of release 3.2 below that concern the top_row run's margin, test patterns, sampled DRC
  windows, typical-only macro views and equivalence in mode func remain.

## Releases 2.1 and 3.2, three defects mended

Releases 2.0 and 3.1 share three defects of the RTL, each shown by a directed run that hangs the slice
or reads back a wrong table word, and hand-off constraints whose clock period depends on the
environment (runs/defects.rst):

- A scan whose last beats were popped while the previous scan drained opened its window with the retire
  bound's newest line at the scan's first line. A run waiting at the issue gate then waited for ever.
  The drain now keeps the line popped last for each scan number.
- A half-1 table write held across rst_core_n was performed after the release with its low half taken
  from a staging register that the reset had cleared. The staging register now has no reset.
- With line_step 0 at the legal range's limit, the pair-aligned base left one row below the retire
  bound, and a run of 2D + 2 rows waited for a pair that could not retire. The issue gate now admits
  yhi <= B + 32, since no footprint reaches yhi while |dy| < D, and a footprint at B + 32, which only a
  broken distortion rule brings, is dropped and counted in DROP_Y.
- The hand-off writer copied clk_core's period as the constraints' expression on CORE_PERIOD. It now
  writes every variable as its value, and the constraint check fails on a command that reads a variable
  and reads the files with an empty environment.

Ports, register map, clocks, outline, signal pins, straps and bumps are those of releases 2.0 and 3.1,
and the workload's cycles are unchanged. Both levels were laid out anew by the flow of releases 2.0 and
3.1 (runs 20 and 21), and the whole sign-off runs SO-13 and SO-14 with --record ended SIGNOFF PASS with
29 checks each (runs/signoff_excerpt_2.1.txt, runs/signoff_excerpt_one_lane_3.2.txt); signoff/pending is
empty. The project's own checks pass on both layouts: clocks, check-shares, check-floorplan, scan-shift,
flat-timing, xcheck, check-trims (NOT APPLICABLE on the derivative, which has no trim), handoff,
check-vt-swap on the derivative, and release-def. A clean clone of acfe000 with an empty build folder
rebuilt both final DEFs byte for byte in 4 min 54 s and 3 min 8 s (`make release-def`), and the project's
own checks passed there on both levels. Moved to the release commit 16781cc, the clone ran `signoff run
--release` for each level: SIGNOFF PASS with 30 checks, release true, record 20 of 20 and nothing pending
on both (runs/release.rst). CI on the release commit ended 35 passed, 0 failed.

Figures come from runs 20 and 21, SO-13 and SO-14 at commit acfe000, and the project's checks on the
same layouts. Cells are sign-off's synth_cells, synthesized standard cells without the macros.

| Target | Limit or goal | Release 2.1 | Release 3.2 | Status |
|---|---|---|---|---|
| Sustained workload (bench, goals) | at least 1.6 and 0.8 pixels a cycle; 3.2: cycles and window of 3.1 | 1.777, 10,789 cycles (2.0's) | 0.977, 9,798 cycles, 15,958.5 to 20,150.5 ns | met |
| Core clock (goal on 2.1) | 833 ps and 1.0 ns | 833 ps | 1.0 ns | met |
| Setup and hold, SS, TT and FF, both modes (slack) | slack at least 0 | setup +20.5 ps (func SS), hold +7.3 ps (FF) | +22.9 ps, +7.7 ps | met |
| Flat timing, clock gates opened (make flat-timing) | slack at least 0 | setup +14.4 ps (func SS), hold +7.6 ps (FF) | +20.1 ps, +7.9 ps | met |
| Power on the workload, TT (power, goal on 3.2) | 3.2: at most 54.6 mW | 100.25 mW | 49.87 mW, 51.0 pJ a pixel | met |
| Leakage at SS (make leakage-ss) | 3.2: not above 3.0's 1.79 mW | 2.15 mW | 1.53 mW | met |
| Insertion delay, every sink (make clocks) | at most 350 ps | 288.0 ps (clk_scan, shift SS) | 265.8 ps (clk_scan, shift SS) | met |
| Skew among unscheduled sinks (make clocks) | at most 80 ps | 36.8 ps | 39.9 ps | met |
| Scheduled sinks against plan (make clocks) | within 15 ps | 12.6 ps (bank_loop, shift SS) | 9.5 ps (bank_write, shift SS) | met |
| Hold buffers, SLVT share (check-shares) | hold buffers under 2% of cell area; SLVT at most 32% | 1,242, 0.79%; 10.5% | 952, 0.91%; 4.1% | met |
| Static IR drop per rail at the bump file's offset (ir) | at most 3% | 2.748% (VSS) | 1.394% (VSS) | met |
| Outline, pins, straps, bumps (make handoff) | releases 1.2 and 3.0's abstracts | equal | equal | met |
| Cells (size) | about 50,000 placed; the derivative about 40,000 synthesized (estimate) | 51,313 synthesized, 56,930 placed | 35,182 synthesized, 38,789 placed | at LANES = 2; 12% under the estimate |
| Coverage, mutants | 90% lines and branches; 85% all, 70% control | 99.4%, 98.6%; 29 of 30, 18 of 20 | 99.4%, 98.1%; 29 of 30, 16 of 20 | met |
| Faults (wrong rules of STATUS.dropped, bank skip, the three defects) | each caught | 13 of 13 | 16 of 16 | met |
| Sign-off | SIGNOFF PASS | SO-13: SIGNOFF PASS, 29 checks | SO-14: SIGNOFF PASS, 29 checks, goals 9 of 9 | met |

Open in releases 2.1 and 3.2, as weaknesses:
- Sign-off's bench check runs the design file's bench alone, whose twelve runs (its limit) are the locked
  bench's. The defect bench therefore runs in sign-off as an extra bench, which counts for coverage and
  mutants, and as the command of three faults, and in CI (`make bench-defects`,
  `make bench-defects-faults`), not in the bench check itself.
- The survivors of sign-off's draws are those of releases 2.0 and 3.1, argued and not proved: 29, 98
  and 102 on bia_slice (SO-13: 29 of 30, 18 of 20), and 3, 92, 103, 107 and 108 on the derivative
  (SO-14: 29 of 30, 16 of 20; release 3.1's 3, 92, 102, 105 and 106 under the draw's new numbers). The
  survivors that the new logic left in SO-10 to SO-12 (mutants 101 and 106) are caught by the defect
  bench (runs/defects.rst).
- The defect bench's top_row run holds its case, a run issued with yhi = B + 32 while B moves on, by a
  margin of four core cycles; a change of the drain's or the lane's timing can make it fail on correct
  RTL, and its message then says so.
- The IR studies over all bump offsets (`make ir-study`, `make ir-final`) and the derivative's shift-mode
  power were not repeated on the new layouts; sign-off's ir check passed at each bump file's offset.
- The weaknesses of releases 2.0 and 3.1 below that concern test patterns, sampled DRC windows,
  typical-only macro views and equivalence in mode func remain.

## Release 3.1, power recovery of the derivative

Release 3.1 is release 3.0 with less power, for the chip's slot of release 3.0: the same function,
ports, register map, outline, 363 signal pins, M8 and M9 straps and bump pattern (its abstract equals
releases/3.0/bia_slice_one_lane.lef but for the writer's first line). The census of release 3.0
(runs/power_census.rst) found 24.7 mW of its 60.68 mW in the eight bank views' clock pins and 46.9% of the bank
updates served by the forward register. Behind the parameter LOW_POWER of bia_slice, which the
derivative's top sets and the two-lane top leaves off, a bank skips the macro read of an update that the
forward register serves and the write of an update that the next update of the same word and half
overwrites, and clock gates stop the crossbar's data registers and the unpacker's queue registers
between loads (doc/spec.rst, section Power recovery). The derivative's flow sizes each tree's root by its
load and swaps SLVT data cells with setup slack to LVT and RVT after the eco. Run 19's layout (final DEF
SHA-256 0b1af80c...) draws 49.76 mW, 18.0% under release 3.0, with the workload's cycles and steady
window unchanged (runs/power_recovery.rst). The whole sign-off run SO-9 on it ended SIGNOFF PASS with 29
checks and the goals of release 3.1 (runs/signoff_excerpt_one_lane_3.1.txt), and signoff/pending is
empty. From a clean clone with an empty build folder, `make signoff DESIGN=bia_slice_one_lane` rebuilt
the final DEF byte for byte, passed every project check and ended SIGNOFF PASS with the bumps at the
study's worst offset and the record check passing against SO-9's figures, and `signoff run --release`
on the release commit ended SIGNOFF PASS with 30 checks and nothing pending (runs/release.rst). doc/release.rst gives the release's changes and limitations, doc/integration.rst its figures for
chip integration where they differ from release 3.0.

Figures of release 3.1 come from run 19's layout, built at commit 0e746a2 with TREE_ROOT_SIZED=1 and
rebuilt at 89ad3ee where it is the default, from SO-9 at commit 8fb612b and from the project's checks on
that layout at 8fb612b (`make own-checks`, `make leakage-ss`, `make shift-power`) and the IR study
(`make ir-study` at commit 89ad3ee). Release 3.0's come from run 14's layout (final DEF SHA-256 eec63d66...), SO-8 at
f27a714, the project's checks on run 14 and the IR study at 37c354b. Cells are sign-off's synth_cells,
synthesized standard cells without the macros.

| Target | Limit or goal | Release 3.1 | Release 3.0 | Status |
|---|---|---|---|---|
| Sustained workload, 16 beamlets (bench, goals) | at least 0.8 pixels a cycle; 3.1: cycles and steady window of 3.0 | 0.977, 9,798 cycles, 15,958.5 to 20,150.5 ns | 0.977, 9,798 cycles, 15,958.5 to 20,150.5 ns | met |
| Power on the workload, TT (power, goal) | 3.1: at most 54.6 mW, aim 51.6 mW | 49.76 mW, 50.9 pJ a pixel | 60.68 mW, 62.1 pJ a pixel | met, 18.0% under 3.0 |
| Leakage at SS (make leakage-ss) | 3.1: not above 3.0's | 1.53 mW | 1.79 mW | met |
| Outline (goal, locked at RTL freeze) | at most 15,942.1 um2 | 149.472 x 106.656 um, 15,942 um2 | the same | met |
| Outline, pins, straps against release 3.0 (make handoff) | release 3.0's | equal: outline, 363 pins, 82 M8 and M9 shapes, 136 bump sites | n/a | met |
| Setup and hold, SS, TT and FF, both modes (slack) | slack at least 0 | setup +21.9 ps (func SS), hold +8.2 ps (FF) | +39.5 ps, +8.8 ps | met |
| Flat timing, clock gates opened (make flat-timing) | slack at least 0 | setup +20.2 ps (func SS), hold +8.4 ps (FF) | +29.7 ps, +8.8 ps | met |
| Insertion delay, every sink (make clocks) | at most 350 ps | 260.6 ps (clk_scan, shift SS); clk_core mean 236.3 ps at SS | 260.8 ps; 235.8 ps | met |
| Skew among unscheduled sinks (make clocks) | at most 80 ps | 33.5 ps (clk_scan, shift SS) | 27.7 ps | met |
| Scheduled sinks against plan (make clocks) | within 15 ps | 9.1 ps (bank_loop, func FF) | 10.0 ps | met |
| Hold buffers (check-shares) | under 8% of standard-cell area; aim under 2% | 1,034, 1.00% | 922, 0.91% | met |
| SLVT share of cells (check-shares) | at most 32% | 4.5% | 14.3% | met |
| Static IR drop per rail, 3 mW a bank, 1 mW the table (ir, make ir-study) | at most 3% | 1.434% (VSS, 10.0 mV) at 65 x 30 um, the worst of 56 offsets over the whole 80 x 80 um range; 2.12% bound between samples | 1.765% (VSS) at 25 x 32.5 um | met |
| Cells (size) | about 40,000 synthesized (estimate) | 34,591 synthesized, 38,532 placed | 34,459, 38,114 | 14% under the estimate |
| Coverage, mutants | 90% lines and branches; 85% all, 70% control | 99.4%, 98.1%; 29 of 30, 15 of 20 | 99.4%, 98.5%; 29 of 30, 15 of 20 | met |
| Faults (wrong rules of STATUS.dropped, bank skip faults) | each caught | 13 of 13 | 10 of 10 | met |
| Sign-off | SIGNOFF PASS | SO-9: SIGNOFF PASS, 29 checks, goals 9 of 9 | SO-8: SIGNOFF PASS, 29 checks | met |

The bank skip changes only the macro's enables, which no port shows, so the unit bench of tile_bank
(tb/tile_bank_tb.sv, `make unit-bank`) checks them every cycle against a model of the forward hits and
the accumulators, through runs of hits, the other half, a run ending on a clear, a clear then an
update, a gap, saturation and a reset in a run; it fails on each of the three planted faults in
sign-off's faults list (`make unit-bank-faults`). The crossbar's bench (`make unit-xbar`) shows an
isolated operation reaching its bank exactly once. The locked bench passes unchanged in both simulators.
The project's own checks on run 19 pass: clocks, check-shares, check-floorplan, scan-shift, flat-timing,
xcheck, handoff and check-vt-swap (2,585 swapped cells, none on a clock net); check-trims prints NOT
APPLICABLE, since the layout has no trim, and the summary of `make own-checks` now prints it so and
counts it apart (8 passed, 1 not applicable). At release 3.1 the two-lane build of main was release 2.0's: `make final`
in a clean clone of 0e746a2 gave its final DEF (SHA-256 005d7ee5...), and `make own-checks` there
passed every check, check-trims with release 2.0's 19 trims.

Open in release 3.1, as weaknesses:
- The six survivors of release 3.0 remain (3, 92, 102, 105, 106, 109), argued, not proved. Mutant 99
  is coarser at LOW_POWER = 1, since the head's gate keeps the push term; its subtle form is caught by
  the unpacker's unit bench at LOW_POWER = 0 only.
- Two branch arms of the unpacker (its head and tail holding their value) cannot be reached at
  LOW_POWER = 1, so branch coverage fell from 98.5% to 98.1%.
- The IR drop between the 56 sampled offsets is bounded by the largest step seen (2.12%), not run.
- The macro-port gates still drive one BUFx16f each ahead of the macro pin; taking it out needs its own
  trial against the schedule (runs/clock_power_one_lane.rst).
- Power and IR rest on typical-only macro views, glitches are not counted, and mode shift draws 32.44 mW
  with every gate open (runs/shift_power.rst).
- The test patterns are not generated, sign-off's DRC ran on sampled windows, and equivalence compares
  mode func only, as for release 3.0.

## Release 3.0, the one-lane derivative

bia_slice_one_lane is the slice with one warp lane (LANES = 1): 16 beamlets, nine SRAM macros and about
38,000 placed cells at the requirements' 1.0 GHz, for a chip that carries eight slices on one spine. Its
top holds bia_slice with LANES = 1 and no other logic, and it keeps release 2.0's function with the
configuration sized to its beamlets (doc/spec.rst, section One-lane derivative). Its RTL was frozen at
d7fa87c with an outline of 149.472 x 106.656 um, which the derivative's limits now hold as a goal. The
layout is that of run 14 (runs/one_lane_pass1.rst), which the release's flow rebuilds byte for byte with
the outline and the 363 signal pins fixed (flow/outline_one_lane.tcl, flow/pins_one_lane.tcl). The whole
sign-off run SO-8 on it, with the locked outline goal and the bumps at the worst offset of a 56-offset
study, ended SIGNOFF PASS with 29 checks (runs/signoff_excerpt_one_lane_3.0.txt), and signoff/pending
is empty. From a clean clone with an empty build folder, `make signoff DESIGN=bia_slice_one_lane`
rebuilt the final DEF byte for byte, passed every project check and ended SIGNOFF PASS with the record
check passing against SO-8's figures, and `signoff run --release` on the release commit ended SIGNOFF PASS with 30 checks and nothing
pending (runs/release.rst). doc/release.rst gives the release's changes and limitations, doc/integration.rst its notes
for chip integration and its hand-off views.

Release 3.0's figures are in the table of section Release 3.1 beside release 3.1's.

The derivative's bench (tb/bia_one_lane_tb.sv, twelve runs against both reference models at LANES = 1)
passes in both simulators and in sign-off, and the ten wrong rules of STATUS.dropped are caught
(runs/one_lane_bench.rst). Mutant 99 of sign-off's draw (the beat queue's head load) changes an output
only when the lane takes the queue's only beat in the cycle of a new push. The run dropped_lines places
that cycle by sweeping a beat's arrival with a lengthened clk_det phase, and fails on the mutant
(`make bench-one-lane-mutant99`), as does the unit bench of the unpacker (`make unit-unpacker-mutant`).
The project's own checks on the layout pass: clocks, check-shares, check-floorplan, scan-shift,
flat-timing, xcheck and the hand-off views with their constraints and abstract checks. `make
check-trims` is not applicable to the derivative, since neither the tree stage nor the eco put a trim on
its layout, and it prints NOT APPLICABLE with the three sources that it read; it is not counted as
passed. Worst paths and crossings are in runs/worst_paths_one_lane.rst.

Open in release 3.0, as weaknesses:
- Six survivors of sign-off's draw (3, 92, 102, 105, 106, 109) are argued not to change an output that
  the specification binds, not proved (runs/one_lane_bench.rst).
- The IR drop between the 56 sampled offsets is bounded by the largest step seen (2.61%), not run.
- The test patterns are not generated; the scan shift through all 16 chains is simulated.
- Sign-off's DRC ran on sampled windows; the router's own check covered the whole block.
- The open timer reads the crossings 6.7 to 7.2 ps under sign-off with the router's SPEF, whose loads on the
  worst path are 2 to 6% above sign-off's extraction. With sign-off's own SS parasitics of SO-8 loaded, it
  gives sign-off's figures exactly (+399.3 ps for clk_det into clk_core, and every reset path), so the gap
  is the extraction. Why the router's extraction reads higher was not traced net by net
  (runs/worst_paths_one_lane.rst).
- Power and IR rest on typical-only macro views. Mode shift draws 32.61 mW at TT with random data on all
  16 chains, 25.00 mW of it the requirements' functional macro figures, and its IR drop is 0.97% (VSS),
  for shift cycles alone, without capture (`make shift-power`, runs/shift_power.rst).

## Targets and results

Figures of each two-lane release before 2.1, whose figures are in section Releases 2.1 and 3.2, from the
sign-off run and the runs named in the header. Release 2.0's come from
SO-6, the whole sign-off run on the layout that a clean clone of 4d13bf8 built (final DEF SHA-256
005d7ee5...), and from the project's checks on the same layout (runs/grade_route.rst, runs/signoff_2.0.rst).

| Target | Limit | Release 2.0 (SO-6, run 12) | Release 1.2 (SO-5, run 9) | Release 1.1 (SO-4, run 8) | Status |
|---|---|---|---|---|---|
| Core clock | 1.0 GHz; 1.2 GHz for 2.0 | 833 ps (goal on period_clk_core_ns) | 1.0 ns | 1.0 ns | met |
| Sustained workload | at least 1.6 pixels a cycle | 1.777 | 1.777 | 1.777 | met |
| Setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +23.9 ps (func SS) | +22.8 ps | +22.8 ps | met |
| Hold, SS, TT and FF, both modes | slack at least 0 | +7.9 ps (FF, both modes) | +6.9 ps (FF) | +6.9 ps (FF) | met |
| Hold, flat, clock gates opened, every mode and corner (make flat-timing) | slack at least 0 | +7.9 ps hold (FF), +15.8 ps setup (func SS) | +7.0 ps; +16.9 ps at the scan inputs | +6.9 ps; +17.2 ps at the scan inputs | met |
| Insertion delay, every sink of every clock (make clocks) | at most 350 ps | 298.9 ps (clk_scan, shift SS) | 274.5 ps (clk_scan, SS) | 274.0 ps (clk_scan, SS) | met |
| Skew among unscheduled sinks (make clocks) | at most 80 ps | 51.9 ps (SS) | 32.5 ps (SS) | 32.4 ps (SS) | met |
| Scheduled sinks against plan (make clocks) | within 15 ps | 11.4 ps (bank_loop, shift, SS); bank_read 40 ps early at SS | 13.3 ps (bank_loop, shift, SS) | 12.9 ps (bank_loop, shift, SS) | met |
| Hold buffers (check-shares) | at most 2,000 and under 2% of cell area | 1,689, 1.10% | 1,408, 0.97% | 1,408, 0.97% | met |
| SLVT share of cells (check-shares) | at most 32% | 14.1% | 10.8% | 10.8% | met |
| Static IR drop per rail, sign-off's figures, worst bump offset | at most 3% | 2.75% (19.2 mV), VSS, 50 x 33.1 um offset | 2.91% (VSS, 20.3 mV) | 2.91% (VSS, 20.3 mV) | met |
| Static IR drop per rail, macro figures scaled to 1.2 GHz (make ir-final) | at most 3% | 2.906% (VSS, 50 x 33.1 um) and 2.848% (VDD, 10.4 x 33.1 um) over all 34 offsets | n/a | n/a | met, each of 34 offsets within 3% |
| Outline and signal pins (make handoff, LEF against release 1.2) | release 1.2's | 173.664 x 124.032 um, 363 pins, M8 and M9 straps and 246 bump sites as in release 1.2 | 173.664 x 124.032 um | the same | met |
| Cells | about 50,000 placed | 57,686 placed, 50,982 synthesized | 54,282 placed | 54,282 placed, 48,680 synthesized | at LANES = 2 |

Release 2.0's synthesized netlist has 50,982 cells, 14,209 of them registers: the normalizers' fourth
stage and the lanes' next-head registers add about 700 flip-flops to release 1.2's logic. Spares (936
spare cells and 108 tie cells in 18 groups), the clock tree, port buffers, repairs and 1,689 hold buffers take the placed count to
57,686. Power in steady traffic is 100.2 mW at TT (87.0 mW in release 1.2), and leakage 1.43 mW at TT and 2.30 mW at SS (`make leakage-ss`)
(doc/integration.rst, Power).

## What is closed and what is open

Release 3.3 is closed by SO-15 (SIGNOFF PASS, 29 checks) and by the project's own checks on its layout,
with the open points listed in section Release 3.3. A clean clone of its release commit abd0787 rebuilt
both levels' final DEFs byte for byte, the project's own checks passed there on both, and `signoff run
--release` ended SIGNOFF PASS with 30 checks, release true and nothing pending on both levels
(runs/release.rst). SO-16 ran the two-lane configuration, with the defect bench's new run, on release
2.1's layout: SIGNOFF PASS with SO-13's figures (runs/signoff_excerpt_2.1_main.txt).
Release 2.1 is closed by SO-13 (SIGNOFF PASS, 29 checks) and by the project's own checks on its layout,
and release 3.2 by SO-14 and the same checks, with the open points listed in section Releases 2.1 and
3.2. `signoff run --release` on their release commit 16781cc ended SIGNOFF PASS with 30 checks on both
levels. Nothing is pending: signoff/pending does not exist. The sections below give what closed the
earlier releases.

Release 2.0 is closed by SO-6 (SIGNOFF PASS, 29 checks: those of SO-4 with the faults of the flag's variants and the goal on clk_core's period; coverage 99.4%, 98.6% of lines and branches, mutants 29 of 30, 18 of 20) and by the project's own checks on its layout (`make
own-checks`, run 12): insertion, skew and the schedule of every clock at SS, TT and FF in both modes, the
hold-buffer and SLVT shares, the outline and floorplan targets, the scan shift through all 16 chains in
their clock-tree order, flat timing of every mode and corner with the clock gates opened, the four-state
check, and the hand-off views with their constraints, the abstract against the block and the abstract
against release 1.2's. `signoff run --release` on the release commit ended SIGNOFF PASS with 30
checks and nothing pending (runs/release.rst). `make ir-final`, the grade's own IR target with the macro
figures scaled to the clock, ran at all 34 of its offsets, each within 3% (worst 2.906% on VSS at 50 x
33.1 um), the last five on a clean rebuild of the release commit (runs/signoff_2.0.rst).

The grade's RTL passes the locked bench at 0.833 ns and at 1.0 ns (32 of 32 runs of both benches, `make
bench-periods`) and met the exit rule before the tree: placed WNS +52.8 ps, trial tree +35.8 ps, merge
loop +115.6 ps (runs/grade_retiming.rst). `make formal-lane` proves the lane with its next-head register
equal to release 1.2's lane.

Open in release 2.0, as weaknesses:
- Mutant 107 of the seed-3 draw (the ring node's copy of the write data) has a counterexample in mode
  shift that no bench run has tried, so a stale acknowledge after a ring reset may let a table write take
  the next frame's data; whether the slice reaches it is open (runs/mutants_seeds.rst). In mode func
  `make formal-arguments` proves it equivalent, and the extra bench's ring_reset_table run (a ring reset
  during a table write held back by grid fetches, then two frames back to back) passes on the slice and
  on the mutant.
- Review rows C3, C4, C5 and C7 (doc/design_review.rst) are answered in the flow, but the refusal of a
  trial trim by its slew and the tree stage's reread of the mean are settings that bia_slice leaves off,
  so that its layout stays as released. Release 2.0 holds no RVT trim (`make check-trims`), and sign-off's
  clocks, slack and drc checks have not been run on the grade.
- Two control survivors of sign-off's draw are new in the retimed normalizer: the stage-6 clock gate of
  normalizers 3 and 5 held open (mutants 29 and 98, rtl/word_normalizer.sv line 38). The stage's registers
  then load in every cycle, and every read of them is qualified by the stage's valid flag, which the
  mutant leaves alone, so they change no output; no bench can catch them, and the one proof tried
  (task normalizer_gate of `make formal-arguments`) failed induction on a harness written for mutant 92,
  so sign-off counts 29 of 30 and 18 of 20 (both bars met). The third, the clear term of the drain's fill
  flags, is that of the releases below.
- The draws with seeds 2 and 3 were not repeated on the retimed RTL; runs/mutants_seeds.rst holds those
  of release 1.2's logic and their proofs, which `make formal-arguments` repeated on release 2.0's RTL.
- The lanes' proof covers scan_en held low and a common start state only.
- The chains keep their ports and domains; the 13 chains of clk_core hold 990 or 991 flip-flops against
  935 or 936 in release 1.2, so a scan load is 55 shifts longer, and the test patterns are not generated.
- The grade's M8 straps are cut at release 1.2's ends, which leaves the easternmost M7 strap of each net
  joined to the mesh through M6 only: 20 M7 to M8 arrays a net fewer (flow/pdn_grid.tcl).
- The bench-fault catch lines of clear_wins and counter_clear_loses name the sweep, not the meeting offset
  (doc/verification.rst).
- The early read group's edit raised gates one tree level at a time; a level is worth 25 to 30 ps, so
  the groups sit 4 to 11 ps from their plans, not closer (runs/grade_route.rst).

Release 1.2 is closed by SO-5 (SIGNOFF PASS, 30 checks: those of SO-4 below, and frozen against release
1.1's final DEF and the ten faults of the flag's wrong-rule variants) and by the project's own checks on
its layout (`make eco-own-checks` at its release commit, run 9): the unit bench of cfg_regs and the caught
variants of both benches, the clocks, shares, the scan shift through release 1.2's chains, flat timing,
the four-state check on the patched sources and the hand-off views.

Release 1.1 is closed by SO-4 (SIGNOFF PASS, 28 checks): lock, design, bench (12 runs), coverage (99.4% of lines, 98.3%
of branches), mutants (30 of 30, and 19 of 20 in control logic), gate simulation of the synthesized and
final netlists, size, equivalence, RTL match, structure, crossings, placement, macros, grid, routing (no
violation), power, IR drop at the worst bump offset, DRC, LVS (metal and vias traced to the cells' pins,
since the kit has no LVS deck), corners, parasitics, slack in both modes at SS, TT and FF, clocks,
electrical rules, constraints, the SDC, exceptions and goals. Closed by the project's own checks
(`make own-checks`, run 8): insertion delay, skew and the schedule of every clock at SS, TT and FF in
both modes, the hold-buffer and SLVT shares, the outline ratio, the floorplan and scan targets, the scan
shift through all 16 chains in their clock-tree order, the flat timing of every mode and corner in the
open timer with the clock gates opened, the four-state check, and the hand-off views with their
stand-alone constraints and the abstract against the block. No check is pending (signoff/pending does
not exist).

Release 1.1 differs from release 1.0 in these points (runs/hold_census.rst, runs/worst_paths.rst):
- The scan chains are re-stitched along the clock tree after it is built: 12,726 of 13,475 scan steps
  within one leaf buffer, 267 across gate branches or units. A step across branches is padded at its SI pin
  alone, and no hold cell lies on a functional path.
- Hold repair keeps 5 ps, and 11 ps on input-port paths in mode shift, from the correlation of the flow's
  slack with sign-off's and the open timer's; the eco stage repairs hold again on the extracted wires.
- Hold repair uses the kit's hold cells, and setup repair after the tree aims at -4 ps.

Release 1.0 differs from the first signed-off layout (SO-2) in the IR limit at every bump offset (wider
M8 and M9 straps, denser M7, M6 over each macro), the macro port clock gates, power from steady traffic,
870 spare cells, plain SDC hand-off constraints and the model comparison in CI; rows P1 to P6 and G1 to
G6 of doc/design_review.rst give the findings behind these points.

Open in the releases, as weaknesses rather than misses:
- Release 1.2's router adds its branches on M1 to M6, since it routes anew a net with wires above its
  top layer and the nets that the flag taps reach M6; four attempts to hold it lower failed
  (runs/eco1.rst). M7 to M9 and the base layers are unchanged.
- With LANES = 2 no beat is dropped for its beamlet number, so the block's bench cannot reach the beat
  term of STATUS.dropped; the unit bench of cfg_regs checks it (doc/verification.rst).
- Release 1.2's test patterns are not generated; the scan shift through its chains is simulated.
- Two more draws of sign-off's mutants check (seeds 2 and 3) left 13 survivors in release 1.1's logic.
  The extra bench tb/bia_extra_tb.sv catches six of them, and `make formal-seeds` and
  `make formal-arguments` prove six equivalent; sign-off still counts those six as survivors, since its
  own proofs stop undecided. For the seventh, mutant 107, `make formal-arguments` gives a counterexample
  in mode shift that no bench run has tried, and proves it equivalent in mode func (runs/mutants_seeds.rst).
- Placed cells are 54,282 against about 50,000. The synthesized netlist has 48,680; spares, the clock
  tree, port buffers, repairs and 1,408 hold buffers add the rest, each held by a requirement, a check or a
  real hold miss (runs/hold_census.rst, Cells by kind).
- One control mutant survives sign-off's draw (the clear term of the drain's fill flags, rtl/drain.sv line
  390). `make formal` proves it equivalent in the drain's context (doc/verification.rst), which sign-off's
  own proof leaves undecided, so sign-off still counts 19 of 20.
- Power and IR rest on typical-only macro views, with the requirements' macro figures added on top.
- The IR study sampled 51 offsets on release 1.0's layout, not every one; release 1.1 was re-run at the
  worst of them and 13 around it (runs/ir_alignment.rst), and the worst leaves 0.09 points of margin.
- Sign-off's DRC ran on 47 of the die's 234 windows, as it does by default; for release 1.2 two more
  seeds drew five windows over the ECO's wires, and the router's own check covered the whole block.
- The equivalence and RTL match checks compare mode func only, and the RTL match rests 381 of its 41,984
  compare points on 20,000 random cycles rather than a proof (notes of the equiv and rtl checks).
- Shift-mode power is not measured, because no run of the block's bench toggles clk_scan (the extra bench's
  shift_mode run does, but sign-off's power check takes the workload run).
- The setup aim of -4 ps rests on sign-off reading setup at least 3.6 ps above the flow on run 8 (3.9 on
  release 1.0); the flow's own setup slack after the eco is +14.1 ps, so no endpoint is near that edge.
- The simulators draw different stimulus from one seed, so the local and sign-off runs differ in their
  random inputs (doc/verification.rst).

## Building

The block's test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage, mutants), the defect bench
and its faults on both levels, the unit bench of cfg_regs and the wrong-rule variants of
STATUS.dropped at 1.0 and 0.833 ns, the comparison of the reference model with the bench's streams, the flow through the spare cells with its checks (constraints
that match nothing, unconstrained endpoints, bounds longer than the core period, macros, supplies, the
floorplan and scan targets, each seen to fail on a bad input), the equivalence of the placed netlist with
the RTL, and the early sign-off on the placed DEF with the spare cells. The flow, its checks, the
equivalence and the early sign-off run for the one-lane derivative too, with sign-off's function checks
(lock, design, bench, coverage, mutants) on its own configuration and its wrong-rule variants. It ends
with a line `N passed, N failed`. CI leaves out the tree, routing and everything after them, sign-off's
layout checks on the routed block, the project's own checks on the routed layout, the proofs of `make
formal-lane` and `make formal-arguments`, the Murphi models and the IR studies, which `make signoff`,
`make signoff-levels` and the named targets run.

Every flow target builds bia_slice unless `DESIGN=bia_slice_one_lane` is given. The derivative is the
slice with LANES = 1 under the top bia_slice_one_lane (rtl/bia_slice_one_lane.sv), with clk_core at 1.0 ns,
its own design file (design_one_lane.json), sign-off configuration (signoff/bia_slice_one_lane.toml), skew
schedule (flow/skew_schedule_one_lane.tcl) and build folder (build/bia_slice_one_lane). Its settings are
the per-design part of flow/settings.tcl, and its outline and pins are those of release 3.0
(flow/outline_one_lane.tcl, flow/pins_one_lane.tcl), as bia_slice's are release 1.2's. The constraints take clk_core's period from `CORE_PERIOD`, which the Makefile reads from the
design file (runs/one_lane_trial.rst).

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/bia_slice/synth |
| `make place` | floorplan, scan swap, power grid, scan stitching, placement, each saved as a database |
| `make spares` | spare cells for metal-only ECOs over the lanes, crossbar, drain and ring node |
| `make final` | clock tree, routing, the clock ECO, GDS, final DEF, netlist and SPEF in build/bia_slice/final; for the derivative the threshold swap of data cells after the clock ECO (`make vt-swap`) |
| `make check-vt-swap`, `make check-vt-swap-selftest` | every cell whose master changed from the eco stage's DEF to the final DEF in the swap's list as it changed, and no listed cell with a pin on a clock net in either mode; the check seen to fail on a leaf buffer of a functional clock, a clk_scan buffer, a register and an unlisted swap |
| `make clocks` | insertion, skew and schedule of every clock at SS, TT and FF in each mode |
| `make check-trims`, `make check-trims-selftest` | every clock trim of the final layout that is not SLVT held to the slew limit of the pins that it drives at SS, with the tree stage's log, the eco stage's report and the final DEF naming the same trims; NOT APPLICABLE where none of the three holds a trim; the check seen to fail on a cut log, an unnamed trim, a missing trim and an RVT trim |
| `make clock-eco-selftest`, `make pdn-cut-selftest` | the eco stage seen to fail under its hold margin, and the grid stage on a V8 array past an M8 end |
| `make handoff` | GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF (one extraction, named per corner), plain SDC of both modes at each corner, the schedule with its achieved arrivals in both modes and the spare-cell list, each checked |
| `make signoff` | the layout from a clean checkout, the project's own checks (clocks, check-shares, check-floorplan, scan-shift, flat-timing, xcheck, check-trims, handoff, release-def, and check-vt-swap where the level swaps) and the whole sign-off run, for the level that `DESIGN` names |
| `make signoff-levels` | `make signoff` for bia_slice and then for bia_slice_one_lane |
| `make xcheck`, `make xcheck-selftest` | the four-state check of the level's bench (no control output unknown after reset), and the check seen to fail on an fs_valid without reset |
| `make layout-picture` | the layout and routing pictures in doc/images (layout_one_lane.png with `DESIGN=bia_slice_one_lane`) |
| `make placed-timing`, `make placed-trial` | placed timing at SS with the schedule's offsets as clock latencies (the grade's exit rule), and the trial tree by unit |
| `make placed-sweep`, `make trial-timing`, `make stage-cells` | the bank offsets' sweep, the write-port hold with a late wclk, cells by kind |
| `make bench-periods` | every run of the block's bench and the extra bench at 1.0 and 0.833 ns, with a summary |
| `make ir-final` | sign-off's ir check with the macro figures scaled to 1.2 GHz on the routed layout, at the 34 offsets of the grade's target, each held to 3% |
| `make handoff-lef-selftest` | the abstract comparison with the level's last release (1.2 for bia_slice, 3.0 for the derivative), seen to fail on a moved pin |
| `make formal-lane`, `make formal-arguments` | the lane's equivalence with release 1.2's lane, and the proofs of mutants 92, 94 and 100, of 107 in mode func, and the counterexample of 107 in mode shift |
| `make equivalence-release` | the level's synthesized netlist proved equal to the RTL of its current release (releases/2.1/commit, releases/3.3/commit), so that a change for one level leaves the other as released |
| `make release-def`, `make release-def-selftest` | the final DEF against its release's checksum (releases/2.1, releases/3.3; `make release-def-record` writes it), and the check seen to fail on a changed checksum |
| `make bench-defects`, `make bench-defects-verilator`, `make bench-defects-faults` | the defect bench's five runs on both levels in the local simulator and in Verilator, and each of the four defects put back in a copy of rtl/ failing its own run, on the one-lane level alone for dropped_scans (tests/cases/defects) |
| `make unit`, `make unit-faults`, `make bench-faults-periods` | the unit bench of cfg_regs, and the wrong-rule variants of STATUS.dropped that it and the block's bench must catch |
| `make unit-unpacker`, `make unit-unpacker-mutant` | the unit bench of the unpacker's beat queue at LANES = 1, and the bench seen to fail on the head-load mutant (99 in release 3.0's draw, 100 in release 3.3's) |
| `make unit-bank`, `make unit-bank-plain`, `make unit-bank-faults` | the unit bench of tile_bank at LOW_POWER = 1 and 0, checking the macro's read and write enables against a model of the forward hits and the values read back, and the bench seen to fail on the three planted faults of the bank access skip (tests/cases/bank_skip) |
| `make unit-xbar` | the crossbar's bench with eight banks behind it at LANES = 1 and 2, LOW_POWER = 1: an isolated operation reaches its bank exactly once |
| `make write-gate-timing`, `make write-gate-timing-selftest` | setup at SS of every bank's write enable (the write gate's ENA and the macro's wen_in) on the trial tree or a routed stage, and the check seen to fail at a bar of 1000 ps |
| `make power-census`, `make power-census-selftest` | where a sign-off run's power goes by part and unit, the macro ports' activity, the forward register's share of bank updates, and the savings it projects (POWER_PARTS_ONLY=1 for a run with the measures built), and the census seen to fail on broken power tables |
| `make own-checks`, `make own-checks-selftest` | the project's checks on the final layout with each one's own verdict, NOT APPLICABLE counted apart, and the summary seen to fail a check that exits 0 without a verdict |
| `make bench-one-lane-mutant99` | the derivative's dropped_lines run on a copy of rtl/ with the head-load mutant, which must fail on a frame-store beat |
| `make bench-one-lane`, `make bench-one-lane-verilator`, `make bench-one-lane-faults` | the twelve runs of the one-lane derivative's bench in the local simulator and in Verilator, and the ten wrong-rule variants of STATUS.dropped that it must catch (runs/one_lane_bench.rst) |
| `make ir-study` | sign-off's ir check at every bump offset of the study, with a table; `make bumps` takes the worst |
| `make grade-grid`, `make grade-ir`, `make grade-ir-locked` | the grade's grid (`GRID_SET=grade`, flow/pdn_grid.tcl) rebuilt on a routed release 1.2 database given as `BUILD_DIR`, and sign-off's ir check at its 25 offsets with the macro figures scaled to 1.2 GHz, and with the locked figures; a study, never a sign-off |
| `make hold-census` | hold buffers by class, with the slack correlation against a sign-off run (`CENSUS_SIGNOFF`) and the open timer (`CENSUS_FLAT`) |
| `make congestion` | global routes of the placed design with its spare cells, use and overflow by layer |
| `make flat-timing` | every mode and corner in the open timer with the clock gates opened, held to 0 ps (a project check) |
| `make worst-paths`, `make cell-kinds`, `make leakage-ss` | the worst sign-off paths, placed cells by kind, leakage at SS |
| `make shift-power`, `make shift-power-selftest` | sign-off's power and ir checks in mode shift on the scan shift bench (tb/scan_shift_power_tb.sv) for the derivative, failing unless clk_scan ran at its period; the bench seen to fail on wrong chain lengths and parities, and the figures on a report without clk_scan's period or in mode func (runs/shift_power.rst) |
| `make clock-power` | the timer's power of a stage (`POWER_STAGE`, the last routed stage by default) at TT with default activity, with the clock cells split into gates and trunk and leaf buffers ahead of the gates or behind them (runs/clock_power_one_lane.rst) |
| `make crossing-paths`, `make crossing-paths-selftest` | the worst path of every bounded clock pair, reset and static scan output at SS in the open timer, failing on a bound without a path, and the check seen to fail on a pair without a path and on a clock that does not exist (runs/worst_paths_one_lane.rst) |
| `make formal`, `make formal-seeds` | the proofs that the surviving control mutant, and three survivors of the draws with seeds 2 and 3, change no output (SymbiYosys) |
| `make model` | the Murphi models of the bank pipeline and the ring handshake (needs Debian's rumur) |
| `make model-compare` | the workload, random and edges runs with their streams dumped, compared with the reference model |

Each stage reruns only when the content of its inputs changes. build/ may be a link to a cache folder.

A derivative of the block can give make the settings TRIM_SLEW_CHECK=1, TREE_MEAN_REREAD=1,
TREE_RAISE_PASSES, TREE_ROOT_SIZED=1 and VT_SWAP=1 (flow/settings.tcl) and its own M8 ends as GRID_M8_VDD_END and GRID_M8_VSS_END in um
(flow/pdn_grid.tcl). bia_slice leaves them at their defaults, and any that is given enters every stage's
sum.

## Tools

The project needs `signoff`, the sign-off command, which judges what the flow builds; only its verdict
SIGNOFF PASS is sign-off. Synthesis, place and route, simulation and equivalence run on the tools that
tools/README.rst names, with their versions; every file that names them is kept in tools/. OpenROAD,
KLayout, Verilator and Python 3 do the rest. The ASAP7 platform comes from the installed flow scripts
($FLOW_HOME).

## Documents

- doc/spec.rst: the specification, with the floorplan, spare cells, clocking, skew schedule, power and grid
- doc/interface.rst: ports, registers, the ring frame, programming rules and every meeting of requests
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/verification.rst: the bench runs, the models and what each check covers
- doc/integration.rst: notes for chip integration and the hand-off views
- doc/release.rst: releases 3.3, 3.2 and 2.1, 3.1, 3.0, 2.0, 1.2, 1.1 and 1.0, their figures and their known limitations
- runs/runs.rst: the table of runs and a record of each run that decided something; runs/eco1.rst
  records release 1.2's ECO, runs/grade_trial.rst, runs/bench_periods.rst and runs/grid_grade.rst the
  grade's first part, and runs/grade_retiming.rst, runs/grade_route.rst and runs/signoff_2.0.rst its
  retiming, routed runs and sign-off, runs/review_flow.rst the flow's answer to review rows C3, C4, C5
  and C7, runs/one_lane_trial.rst the one-lane derivative's first flow through its trial tree, and
  runs/worst_paths_one_lane.rst its worst paths and crossings at SO-7, and runs/shift_power.rst its
  power and IR drop in mode shift
- runs/defects.rst: the three RTL defects and the hand-off period, their tests and the layouts of releases
  2.1 and 3.2 (runs 20 and 21); runs/scan_numbers.rst: release 3.3's mend of the drain's scan numbers,
  its test and layout (run 22)
- runs/power_census.rst: where release 3.0's power goes; runs/power_recovery.rst: release 3.1's measures
  and their savings; runs/vt_swap_one_lane.rst and runs/clock_power_one_lane.rst: the threshold swap and
  the clock tree's power on release 3.0's layout
- releases/1.2/bia_slice.lef and releases/3.0/bia_slice_one_lane.lef: the abstracts of releases 1.2 and
  3.0, the references of each level's LEF comparison; releases/2.1 and releases/3.3: the final DEF
  checksums and release commits of the current releases, and releases/3.2 those of release 3.2
- eco/: release 1.2's metal-only ECO, which runs at its release commit 7559243
